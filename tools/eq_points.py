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
    # Only a refuted check names points. A pass means the change reaches no register, and any
    # other status leaves points undecided.
    if status == "0":
        fail("the netlists are equivalent, so no register changes")
    if status != "1":
        fail(f"the check ended with status {status}, not with a difference")
    try:
        with open(f"{folder}/report.json") as file:
            report = json.load(file)
        with open(f"{folder}/eqcheck.log") as file:
            log = file.read()
    except (OSError, ValueError) as error:
        fail(f"cannot read the check's report: {error}")
    if report.get("verdict") != "NOT-EQUIVALENT":
        fail(f"verdict {report.get('verdict')}")
    comparison = report.get("comparison", {})
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        fail(f"{comparison.get('compare_points_compared')} of {comparison.get('compare_points_comparable')} points compared")
    for design in report.get("designs", []):
        points = design.get("compare_points", {})
        if points.get("open", 1) or points.get("broken", 1) or points.get("one_sided", 1):
            fail(f"{design.get('role')} leaves points open, broken or one-sided: {points}")

    # POINTS
    # The log names every differing point, where the report keeps only the first few. The
    # diagnosis line gives their count, which the list must reach.
    names = []
    for name in re.findall(r"Found difference for PO: (\S+) \(index \d+\)", log):
        if name not in names:
            names.append(name)
    counts = re.findall(r"diagnosis: points that differ[^(]*\((\d+)\)", log)
    if counts:
        expected = int(counts[-1])
    elif not comparison.get("differences_truncated", True):
        expected = comparison.get("differences_found")
    else:
        fail("the list of differing points is cut short and no count is given")
    if len(names) != expected:
        fail(f"{len(names)} points listed, {expected} differ")

    with open(output, "w") as file:
        for name in sorted(names):
            instance, _, kind = name.rpartition(":")
            if not instance:
                instance, kind = name, "output"
            file.write(f"{instance} {kind}\n")
    print(f"eq_points: {len(names)} points differ")


if __name__ == "__main__":
    main()
