import os
import sys

model, table, out = sys.argv[1:4]
text = open(model).read()
stem = os.path.splitext(os.path.basename(model))[0]
names = []
for row in open(table):
    row = row.rstrip("\n")
    if not row:
        continue
    name, old, new = row.split("\t")
    old = old.replace("\\n", "\n")
    new = new.replace("\\n", "\n")
    if text.count(old) != 1:
        sys.exit(f"mutant {name}: the line to change is not found exactly once")
    open(f"{out}/{stem}_{name}.m", "w").write(text.replace(old, new))
    names.append(name)
print(" ".join(names))
