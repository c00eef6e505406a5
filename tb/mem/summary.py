import re
import sys

passed = failed = 0
for log in sys.argv[1:]:
    try:
        text = open(log).read()
    except OSError:
        print(f"FAIL {log}: no log")
        failed += 1
        continue
    for line in text.splitlines():
        if line.startswith("FAIL"):
            print(line)
        elif line.startswith("ERROR"):
            print(line)
            failed += 1
    counts = re.findall(r"(\d+) passed, (\d+) failed", text)
    if counts:
        passed += int(counts[-1][0])
        failed += int(counts[-1][1])
    elif re.search(r"sram pins in i/o logic, 0 errors", text):
        passed += 1
    else:
        print(f"FAIL {log}: no result line")
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
