#!/usr/bin/env python3
import re
import subprocess
import sys
import time
from pathlib import Path


def births(paths):
    """Creation times from the file system, which signoff's logs and command files leave as their only start."""
    output = subprocess.run(["stat", "-c", "%W %n", *map(str, paths)], capture_output=True, text=True, check=True).stdout
    found = {}
    for line in output.splitlines():
        seconds, name = line.split(" ", 1)
        if seconds == "0":
            sys.exit(f"signoff_timeline.py: the file system gives no creation time for {name}")
        found[name] = float(seconds)
    return found


def clock(seconds):
    return time.strftime("%H:%M:%S", time.gmtime(seconds))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_timeline.py build/signoff/NAME")
    out = Path(sys.argv[1])
    commands = sorted(out.rglob("*.log.cmd"))
    if not commands:
        sys.exit(f"signoff_timeline.py: no tool command under {out}")

    # a command file is written when its job asks for cores, an OpenROAD script when it asks for memory, and
    # the log is opened when the job starts
    logs = [command.with_suffix("") for command in commands]
    missing = [str(log) for log in logs if not log.exists()]
    if missing:
        sys.exit(f"signoff_timeline.py: no log beside {missing[0]} and {len(missing) - 1} more command files")
    scripts = [log.with_suffix(".tcl") for log in logs if log.with_suffix(".tcl").exists()]
    born = births(commands + logs + scripts)

    rows = []
    for command, log in zip(commands, logs):
        text = command.read_text()
        tool = text.split("&&", 1)[1].split()[0]
        script = log.with_suffix(".tcl")
        asked = born[str(script)] if tool == "openroad" and str(script) in born else born[str(command)]
        started, ended = born[str(log)], log.stat().st_mtime
        threads = re.search(r"-threads (\d+)| -j (\d+)|threads=(\d+)", text)
        threads = next(group for group in threads.groups() if group) if threads else "1"
        memory = re.findall(r"allocated ([\d.]+) MB", log.read_text(errors="replace"))
        rows.append((started, str(log.relative_to(out)), tool, asked, ended, threads, max(memory, key=float, default="")))

    print("job\ttool\tasked\tstarted\tended\tseconds\twaited_s\tthreads\tallocated_mb")
    for started, job, tool, asked, ended, threads, memory in sorted(rows):
        print(f"{job}\t{tool}\t{clock(asked)}\t{clock(started)}\t{clock(ended)}\t{ended - started:.0f}\t"
              f"{max(0.0, started - asked):.0f}\t{threads}\t{memory}")

    sessions = sorted((started, ended) for started, _, tool, _, ended, _, _ in rows if tool == "openroad")
    if sessions:
        busy = sum(ended - started for started, ended in sessions)
        overlaps = sum(later[0] < earlier[1] - 1 for earlier, later in zip(sessions, sessions[1:]))
        print(f"# openroad: {len(sessions)} sessions from {clock(sessions[0][0])} to {clock(sessions[-1][1])}, "
              f"busy {busy / 60:.1f} min, {overlaps} started before the previous one ended", file=sys.stderr)


if __name__ == "__main__":
    main()
