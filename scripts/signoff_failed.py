"""Exits 0 only when a sign-off run's report shows CHECK failed on an item whose name holds ITEM.

    python signoff_failed.py REPORT_JSON CHECK ITEM
"""
import json
import sys

report_path, check_name, item_part = sys.argv[1:4]
try:
    check = json.load(open(report_path))["checks"][check_name]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"{report_path}: no result of the check {check_name} ({error})")

failed = [item for item in check["items"] if item_part in item["name"] and item["status"] == "fail"]
print(f"{check_name}: {check['status']}")
for item in failed:
    print(f"  {item['name']}: {item['text']}")
if check["status"] != "fail" or not failed:
    sys.exit(f"{report_path}: {check_name} did not fail on {item_part}")
