import json
import re
import sys


def fail(message):
    print(f"eq_points: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: eq_points.py FOLDER STATUS OUTPUT")
    folder, status, output = sys.argv[1], sys.argv[2], sys.argv[3]

    # VERDICT
    # A sweep over the points ends with status 2 and the points left. A pass means that nothing
    # differs, and any other end leaves the list unknown.
    if status == "0":
        fail("the netlists are equivalent, so no point differs")
    if status != "2":
        fail(f"the check ended with status {status}, not with the points left")
    try:
        with open(f"{folder}/report.json") as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read the check's report: {error}")
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if len(reasons) != 1:
        fail(f"no list of the points left, but: {report.get('why')}")
    reason = reasons[0]
    undecided = re.search(r"(\d+) are not decided", reason.get("detail", ""))
    if not undecided or int(undecided.group(1)) != 0:
        fail(f"points are left undecided: {reason.get('detail')}")

    # POINTS
    # Every point left must be one that differs, and the list must be whole.
    points = reason.get("objects", [])
    if len(points) != reason.get("objects_count"):
        fail(f"{len(points)} points listed of {reason.get('objects_count')}")
    names = []
    for point in points:
        kind, _, name = point.partition(" ")
        if kind != "differs" or not name:
            fail(f"a point left that does not differ: {point}")
        names.append(name)
    if not names:
        fail("the sweep lists no point")

    with open(output, "w") as file:
        for name in sorted(set(names)):
            instance, _, kind = name.rpartition(":")
            if not instance:
                instance, kind = name, "output"
            file.write(f"{instance} {kind}\n")
    print(f"eq_points: {len(set(names))} points differ")


if __name__ == "__main__":
    main()
