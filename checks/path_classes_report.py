# ------------------------------------------------------------------
# path_classes_report.py  Setup at SS and hold at FF by class
# ------------------------------------------------------------------
# python3 checks/path_classes_report.py SS_REPORT FF_REPORT REPORT

import os
import re
import sys


class ReportError(Exception):
    pass


def read_corner(path, corner, check):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith(f"Worst {check} slack of each path class at {corner} "):
        raise ReportError(f"{path} is not the {check} report of {corner}")
    verdict = re.match(rf"path classes {corner}: (\w+),", lines[-1])
    if not verdict:
        raise ReportError(f"{path} has no verdict line")
    if verdict.group(1) != "PASS":
        raise ReportError(f"{path} gives {verdict.group(1)}")

    # Sections of one corner's report
    sources = {}
    descriptions = {}
    rows = {}
    excerpt = []
    macro = []
    section = None
    for line in lines[1:-1]:
        if not line.strip():
            section = None
        elif line.split()[0] in ("database", "spef") and section is None:
            sources[line.split()[0]] = line.split(None, 1)[1]
        elif line == "Classes":
            section = "classes"
        elif line.startswith("class "):
            section = "table"
        elif line == f"Worst {check} path at {corner}":
            section = "excerpt"
        elif line.startswith(f"worst {corner} hold "):
            macro.append(line)
        elif section == "classes":
            name, description = line.split(None, 1)
            descriptions[name] = description
        elif section == "table":
            fields = line.split()
            if len(fields) != 5:
                raise ReportError(f"{path}: cannot read the row '{line}'")
            name, slack = fields[0], fields[1]
            if slack != "false":
                try:
                    float(slack)
                except ValueError:
                    raise ReportError(f"{path}: class {name} has no slack ({slack})")
            rows[name] = {"slack": slack, "endpoint": fields[3]}
        elif section == "excerpt":
            excerpt.append(line)

    # Completeness
    if not rows or list(rows) != list(descriptions):
        raise ReportError(f"{path}: the table does not list the classes")
    if not 8 <= len(excerpt) <= 12:
        raise ReportError(f"{path}: the excerpt of the worst path has {len(excerpt)} lines")
    for pattern in (r"^\s*Startpoint: ", r"^\s*Endpoint: ", r"slack \((MET|VIOLATED)\)$"):
        if not any(re.search(pattern, line) for line in excerpt):
            raise ReportError(f"{path}: the excerpt of the worst path has no line matching '{pattern}'")
    if set(sources) != {"database", "spef"}:
        raise ReportError(f"{path}: database or SPEF not named")
    if check == "hold" and len(macro) != 2:
        raise ReportError(f"{path}: no lines on hold at the macro input pins")
    return {"sources": sources, "descriptions": descriptions, "rows": rows, "excerpt": excerpt,
            "macro": macro}


def main(arguments):
    if len(arguments) != 3:
        print("usage: path_classes_report.py SS_REPORT FF_REPORT REPORT")
        return 1
    if os.path.exists(arguments[2]):
        os.remove(arguments[2])
    try:
        setup = read_corner(arguments[0], "SS", "setup")
        hold = read_corner(arguments[1], "FF", "hold")
    except ReportError as error:
        print(f"path classes: FAIL, {error}")
        return 1
    if list(setup["rows"]) != list(hold["rows"]):
        print("path classes: FAIL, the SS and FF reports list different classes")
        return 1
    if any(row["slack"] == "false" for row in setup["rows"].values()):
        print("path classes: FAIL, a setup row without slack")
        return 1

    # Merged table
    width = max(len(name) for name in setup["rows"])
    placed = setup["sources"]["spef"] == "placement" and hold["sources"]["spef"] == "placement"
    text = [
        "Worst setup slack at SS and worst hold slack at FF of each path class in the func mode,",
        "from the placed database, its parasitic estimate and ideal clocks. Slack is in ps."
        if placed else
        "from the routed database and the extracted parasitics of each corner. Slack is in ps.",
        "",
    ]
    for corner, report in (("SS", setup), ("FF", hold)):
        text.append(f"{corner} database  {report['sources']['database']}")
        text.append(f"{corner} spef      {report['sources']['spef']}")
    text.append("")
    text.append("Classes")
    for name, description in setup["descriptions"].items():
        text.append(f"  {name:<{width}}  {description}")
    text.append("")
    text.append(f"{'class':<{width}}  {'setup_SS':>10}  {'hold_FF':>10}  {'setup endpoint':<62}  hold endpoint")
    for name, row in setup["rows"].items():
        held = hold["rows"][name]
        hold_slack = "false path" if held["slack"] == "false" else held["slack"]
        text.append(f"{name:<{width}}  {row['slack']:>10}  {hold_slack:>10}  {row['endpoint']:<62}  "
                    f"{held['endpoint']}")
    text.append("")
    text.append("A hold slack given as false path belongs to a class whose hold checks the constraints")
    text.append("declare false. That class was seen to have setup paths and no hold path at FF.")
    text.append("")

    # Worst paths and macro hold
    for title, report in (("Worst setup path at SS", setup), ("Worst hold path at FF", hold)):
        text.append(title)
        text.extend(report["excerpt"])
        text.append("")
    text.extend(hold["macro"])
    text.append("")
    text.append(f"path classes: PASS, {len(setup['rows'])} classes at SS and FF")

    with open(arguments[2], "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
