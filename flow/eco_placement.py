import re
import sys
from collections import Counter


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        sys.exit(f"placement: no COMPONENTS section in {path}")
    records = re.findall(r"^\s*(- .*?;)\s*$", section.group(2), re.S | re.M)
    if len(records) != int(section.group(1)):
        sys.exit(f"placement: {path} declares {section.group(1)} components and holds {len(records)}")
    return Counter(" ".join(record.split()) for record in records)


start_path, eco_path = sys.argv[1:3]
start = components(start_path)
eco = components(eco_path)

# every instance with its master, status, place and orientation, compared as text
removed = sorted((start - eco).elements())
added = sorted((eco - start).elements())
for record in removed:
    print(f"placement: only in {start_path}: {record}")
for record in added:
    print(f"placement: only in {eco_path}: {record}")
if removed or added:
    print(f"placement: FAIL, {len(removed)} records of the start differ from {len(added)} of the change")
    sys.exit(1)
print(f"placement: {sum(start.values())} instances identical in place, master and orientation")
