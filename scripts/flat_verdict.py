# Fails when any class of flat timing misses, or when a line of the summary cannot be read.
import sys

failed = []
lines = open(sys.argv[1]).read().splitlines()[1:]
if not lines:
    sys.exit("FLAT FAIL: no results")
for line in lines:
    words = line.split()
    if len(words) != 4 + 6 * 5 or words[4::5] != ["setup"] * 3 + ["hold"] * 3:
        sys.exit(f"FLAT FAIL: cannot read: {line}")
    corner, mode = words[:2]
    for at in range(4, len(words), 5):
        check, group, worst, _, ends = words[at:at + 5]
        if float(worst) < 0:
            failed.append(f"{corner} {mode} {check} {group} {worst} ps on {ends} ends")
for item in failed:
    print(f"FLAT MISS {item}")
print("FLAT FAIL" if failed else "FLAT PASS")
sys.exit(1 if failed else 0)
