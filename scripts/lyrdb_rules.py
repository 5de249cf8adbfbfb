"""Lists the rules that a KLayout report database (.lyrdb) has markers for, with their counts.

    python3 scripts/lyrdb_rules.py REPORT.lyrdb [...]
Exits 1 on a file that is missing or cannot be read.
"""
import sys
import xml.etree.ElementTree as ET

status = 0
for path in sys.argv[1:]:
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print("%s: cannot read: %s" % (path, error))
        status = 1
        continue
    counts = {}
    for item in root.iter("item"):
        category = item.find("category")
        name = category.text.strip("'") if category is not None and category.text else "?"
        counts[name] = counts.get(name, 0) + 1
    rules = ", ".join("%s (%d)" % (name, count) for name, count in counts.items())
    print("%s: %s" % (path, rules if rules else "no markers"))
sys.exit(status)
