"""Count the markers of a KLayout antenna report, by rule.

usage: python3 tests/antenna/markers.py REPORT.lyrdb DECK_LOG

Prints one line per rule with markers and a last line 'antenna markers N'. The report must be a
complete report database whose categories include the metal ratio rules of the deck, and the
deck's log must show the last rule executed; otherwise the script fails with exit status 2.
"""
import sys
import xml.etree.ElementTree as ET


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, log = sys.argv[1:]
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna: report {report} unreadable: {error}")
        sys.exit(2)
    try:
        with open(log) as handle:
            log_text = handle.read()
    except OSError as error:
        print(f"antenna: deck log {log} unreadable: {error}")
        sys.exit(2)
    if "Executing rule Ant.i" not in log_text:
        print("antenna: the deck's log does not reach its last rule (Ant.i)")
        sys.exit(2)
    if root.tag != "report-database":
        print(f"antenna: {report} is not a report database")
        sys.exit(2)
    rules = [category.findtext("name") for category in root.iter("category")]
    if not any(rule and rule.startswith("Ant.b_Metal") for rule in rules):
        print(f"antenna: {report} has no metal ratio rule")
        sys.exit(2)
    items = root.find("items")
    if items is None:
        print(f"antenna: {report} has no item list")
        sys.exit(2)
    counts = {}
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] = counts.get(rule, 0) + 1
    for rule in sorted(counts):
        print(f"antenna: {rule} {counts[rule]} markers")
    print(f"antenna markers {sum(counts.values())}")


if __name__ == "__main__":
    main()
