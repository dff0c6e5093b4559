# =============================================================================
# chains.py : reader of the scan chain description
# =============================================================================

import re


class DescriptionError(Exception):
    pass


def _integer(word, line_number):
    if not re.fullmatch(r"-?\d+", word):
        raise DescriptionError(f"line {line_number}: '{word}' is no number")
    return int(word)


# Every line is read, and one that fits no record fails the whole file.
def read_chains(path):
    description = {"level": None, "count": None, "clocks": {}, "chains": {}}
    chain = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind == "level" and len(words) == 2:
                description["level"] = words[1]
            elif kind == "chains" and len(words) == 2:
                description["count"] = _integer(words[1], line_number)
            elif kind == "clock" and len(words) in (3, 5):
                description["clocks"][words[1]] = tuple(words[2:])
            elif kind == "chain" and len(words) == 6:
                number = _integer(words[1], line_number)
                if number in description["chains"]:
                    raise DescriptionError(f"line {line_number}: chain {number} twice")
                chain = {
                    "number": number,
                    "scan_in": words[2],
                    "scan_out": words[3],
                    "length": _integer(words[4], line_number),
                    "parity": _integer(words[5], line_number),
                    "elements": [],
                }
                description["chains"][number] = chain
            elif kind in ("flop", "latch") and len(words) == 5:
                if chain is None or _integer(words[1], line_number) != chain["number"]:
                    raise DescriptionError(f"line {line_number}: {kind} outside its chain")
                chain["elements"].append({"kind": kind, "name": words[2], "clock": words[3], "edge": words[4]})
            elif kind == "block" and len(words) == 7:
                if chain is None or _integer(words[1], line_number) != chain["number"]:
                    raise DescriptionError(f"line {line_number}: block outside its chain")
                chain["elements"].append({
                    "kind": "block",
                    "name": words[2],
                    "master": words[3],
                    "chain": _integer(words[4], line_number),
                    "length": _integer(words[5], line_number),
                    "parity": _integer(words[6], line_number),
                })
            else:
                raise DescriptionError(f"line {line_number}: cannot read '{line.rstrip()}'")
    if description["level"] is None or description["count"] is None:
        raise DescriptionError(f"{path}: no level or chain count")
    if description["count"] != len(description["chains"]):
        raise DescriptionError(f"{path}: {len(description['chains'])} chains listed, {description['count']} declared")
    return description
