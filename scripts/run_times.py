"""Wall time and peak memory of every stage of a build, as an RST table for a run record.

Reads the NAME.time files that /usr/bin/time writes for each stage (one line: NAME SECONDS s
KILOBYTES kB) from the flow's logs, the hand-off's logs and the sign-off steps, and prints them in
the order the stages finished:

    python3 scripts/run_times.py build

A time file that cannot be read fails the script, so that a record never shows a stage as free.
"""
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+) ([\d.]+) s (\d+) kB$")
FOLDERS = [("flow", "flow/logs"), ("hand-off", "handoff/logs"), ("make signoff step", "signoff/steps")]


def fail(message):
    sys.exit(f"run_times: {message}")


def duration(seconds):
    seconds = round(seconds)
    hours, rest = divmod(seconds, 3600)
    minutes, seconds = divmod(rest, 60)
    if hours:
        return f"{hours} h {minutes} min"
    if minutes:
        return f"{minutes} min {seconds} s"
    return f"{seconds} s"


def main():
    if len(sys.argv) != 2:
        fail("usage: run_times.py BUILD_FOLDER")
    build = Path(sys.argv[1])
    rows = []
    for part, folder in FOLDERS:
        for path in (build / folder).glob("*.time"):
            text = path.read_text().strip()
            found = LINE.match(text.splitlines()[-1]) if text else None
            if not found:
                fail(f"{path}: cannot read '{text}'")
            rows.append((path.stat().st_mtime, part, found.group(1), float(found.group(2)),
                         int(found.group(3)) / 1e6))
    if not rows:
        fail(f"no time file under {build}")
    rows.sort()
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Part\n     - Stage\n     - Wall time\n     - Peak memory")
    for _, part, name, seconds, gigabytes in rows:
        print(f"   * - {part}\n     - ``{name}``\n     - {duration(seconds)}\n     - {gigabytes:.1f} GB")


main()
