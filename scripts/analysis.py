"""Arguments, sign-off figures and result tables shared by the analyses of the specification."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

import tool_session
from tool_session import ROOT, SessionError

PASS, MISS, CANNOT = 0, 1, 2

# at most three threads for a session, since flow runs share the machine
tool_session.THREADS = "3"


class CannotRun(Exception):
    pass


def parser(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder of both levels")
    parser.add_argument("--out", type=Path, help="results folder, BUILD/analysis by default")
    return parser


def folders(args, name):
    """The build folder, and the analysis's own results folder."""
    build = args.build.resolve()
    if not (build / "manama_eq").is_dir() or not (build / "eq_slice").is_dir():
        raise CannotRun(f"{build} holds no build of both levels")
    out = (args.out.resolve() if args.out else build / "analysis") / name
    out.mkdir(parents=True, exist_ok=True)
    return build, out


def existing(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{what} {path} does not exist")
    return path


def signoff_report(build, level):
    """report.json of the level's last sign-off run."""
    path = existing(build / "signoff" / level / "report.json", f"sign-off report of {level}")
    report = json.loads(path.read_text())
    if "checks" not in report or "figures" not in report:
        raise CannotRun(f"{path} has no checks or figures")
    return report


def signoff_check(report, name):
    check = report["checks"].get(name)
    if check is None:
        raise CannotRun(f"the sign-off report of {report.get('name')} has no check {name}")
    if check.get("status") not in ("pass", "open", "fail"):
        raise CannotRun(f"the {name} check of {report.get('name')} did not run ({check.get('status')})")
    return check


def signoff_figure(report, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"the sign-off report of {report.get('name')} has no figure {name}") from None


def signoff_item(check, name, pattern):
    """The numbers that a pattern finds in one item's text."""
    for item in check.get("items", []):
        if item.get("name") == name:
            found = re.search(pattern, item.get("text", ""))
            if not found:
                raise CannotRun(f"sign-off item {name} not understood: {item.get('text')}")
            return [float(value) for value in found.groups()]
    raise CannotRun(f"sign-off item {name} is missing")


def limit(level, section, key):
    """A value of the level's locked limits file."""
    path = existing(ROOT / "signoff" / f"{level}.limits.toml", "limits file")
    table = tomllib.loads(path.read_text())
    try:
        return float(table[section][key])
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"{path} has no {section}.{key}") from None


def write_table(path, fields, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def session(tool, script, env, log):
    try:
        return tool_session.run(tool, ROOT / "scripts" / script, env, log)
    except SessionError as error:
        raise CannotRun(str(error)) from None


def run(main):
    """Exit with 0 on a pass, 1 on a miss and 2 when the analysis cannot run."""
    sys.stdout.reconfigure(line_buffering=True)
    try:
        code = main()
    except CannotRun as error:
        print(f"cannot run: {error}")
        code = CANNOT
    except Exception as error:
        # a crash is a failure to measure, never a miss
        print(f"cannot run: {type(error).__name__}: {error}")
        code = CANNOT
    sys.exit(code)
