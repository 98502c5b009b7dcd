"""One OpenROAD or OpenSTA session of a measurement script, and its result lines."""

import os
import re
import subprocess
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[1]
THREADS = "4"

# messages that make a measurement worthless, because the setup is wrong
FAIL_PATTERNS = [
    re.compile(r"^Error\b|\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"(\[WARNING [A-Z]+-\d+\]|^Warning \d+:).*\b(not found|no match|matches nothing|black box)\b", re.I),
]


class SessionError(Exception):
    pass


def run(tool, script, env, log, allowed=()):
    """Run the script and return its results as (kind, fields) pairs. A line
    that matches one of the allowed patterns is not taken for a failure."""
    log.parent.mkdir(parents=True, exist_ok=True)
    command = [tool, "-no_init", "-no_splash", "-exit", "-threads", THREADS, str(script)]
    session_env = dict(os.environ, TMPDIR="/tmp", **env)
    with open(log, "w") as handle:
        process = subprocess.run(command, cwd=ROOT, env=session_env, stdout=handle,
                                 stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    lines = log.read_text(errors="replace").splitlines()
    problems = [line for line in lines if any(pattern.search(line) for pattern in FAIL_PATTERNS)
                and not any(pattern.search(line) for pattern in allowed)]
    if process.returncode != 0 or problems:
        shown = "\n".join(problems[:10] or lines[-10:])
        raise SessionError(f"{tool} exited with {process.returncode} (log {log}):\n{shown}")

    results = []
    for line in lines:
        if not line.startswith("result "):
            continue
        words = line.split()
        fields = {}
        for word in words[2:]:
            name, equals, value = word.partition("=")
            if not equals or not name:
                raise SessionError(f"unparsed result line in {log}: {line}")
            fields[name] = value
        results.append((words[1], fields))
    if not results or results[-1][0] != "done":
        raise SessionError(f"{log} ends before the session's last result")
    return results[:-1]


def number(fields, name):
    try:
        return float(fields[name])
    except (KeyError, ValueError):
        raise SessionError(f"result without a number for {name}: {fields}")
