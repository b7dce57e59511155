"""Replaces the [power] sources of a sign-off configuration with those printed by flow/power_sources.tcl.

Reads the printed lists on stdin. The configuration's lines from 'sources.VDD = [' to the end of the
'sources.VSS' list are replaced; the rest of the file is kept as it is. Fails when either list is
missing from the input or from the configuration.
"""
import re
import sys


def main():
    config_path = sys.argv[1]
    printed = sys.stdin.read()
    lists = re.findall(r"^sources\.(VDD|VSS) = \[\n(?:  \[.*\n)+\]$", printed, re.MULTILINE)
    blocks = re.findall(r"^sources\.(?:VDD|VSS) = \[\n(?:  \[.*\n)+\]$", printed, re.MULTILINE)
    if sorted(lists) != ["VDD", "VSS"]:
        sys.exit("update_power_sources: the input has no VDD and VSS source lists")
    text = open(config_path).read()
    pattern = re.compile(r"^sources\.VDD = \[\n(?:.*\n)*?\]\nsources\.VSS = \[\n(?:.*\n)*?\]\n", re.MULTILINE)
    if not pattern.search(text):
        sys.exit("update_power_sources: the configuration has no VDD and VSS source lists")
    text = pattern.sub(lambda match: "\n".join(blocks) + "\n", text, count=1)
    open(config_path, "w").write(text)
    points = sum(block.count("\n  [") for block in blocks) * 2
    print(f"update_power_sources: {points} feed points written to {config_path}")


if __name__ == "__main__":
    main()
