#!/usr/bin/env python3
"""Start sign-off runs as memory and cores allow, and record each run's peak memory.

A run is started only when the memory available, less what the runs in
progress may still take up to their peaks, holds the new run's peak and the
margin. Each run's whole process tree is sampled for its resident memory.
"""

import argparse
import os
import subprocess
import sys
import time

GIB = 1024 * 1024


def mem_available_kib():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    raise RuntimeError("/proc/meminfo has no MemAvailable line")


def children_by_parent():
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                text = stat.read()
        except OSError:
            continue
        parent = int(text[text.rindex(")") + 2:].split()[1])
        children.setdefault(parent, []).append(int(entry))
    return children


def tree_rss_kib(root, children, skip=()):
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        if pid in skip:
            continue
        try:
            with open(f"/proc/{pid}/status") as status:
                for line in status:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
        except OSError:
            pass
        pending.extend(children.get(pid, []))
    return total


class Run:
    def __init__(self, name, after, peak_gib):
        self.name = name
        self.after = after
        self.peak_kib = int(peak_gib * GIB)
        self.process = None
        self.started = None
        self.ended = None
        self.status = None
        self.seen_peak_kib = 0
        self.rss_kib = 0


def parse_levels(specs, peaks, default_peak):
    runs = []
    for spec in specs:
        name, _, after = spec.partition(":")
        runs.append(Run(name, after or None, peaks.get(name, default_peak)))
    names = {run.name for run in runs}
    for run in runs:
        if run.after and run.after not in names:
            sys.exit(f"signoff-queue: {run.name} follows {run.after}, which is not in the list")
    return runs


def mark_for_oom(score):
    def apply():
        with open("/proc/self/oom_score_adj", "w") as adj:
            adj.write(str(score))
    return apply


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="NAME or NAME:BASE (started after BASE's run has ended)")
    parser.add_argument("--out", required=True, help="folder for each run's --out, log and the memory table")
    parser.add_argument("--peak-gib", action="append", default=[], help="NAME=GIB, measured peak of one run")
    parser.add_argument("--default-peak-gib", type=float, required=True)
    parser.add_argument("--margin-gib", type=float, required=True)
    parser.add_argument("--threads", type=int, required=True, help="threads that one run uses")
    parser.add_argument("--cores", type=int, default=os.cpu_count())
    parser.add_argument("--oom-score", type=int, default=500)
    parser.add_argument("--build-pid", type=int, help="sample this process tree too, less the runs")
    parser.add_argument("--wait-limit-s", type=int, default=7200, help="fail when a run has waited this long with none in progress")
    parser.add_argument("--interval-s", type=float, default=5.0)
    parser.add_argument("--release", action="store_true", help="run the release bars")
    args = parser.parse_args()

    peaks = {}
    for item in args.peak_gib:
        name, _, value = item.partition("=")
        peaks[name] = float(value)
    runs = parse_levels(args.levels, peaks, args.default_peak_gib)
    margin_kib = int(args.margin_gib * GIB)
    slots = max(1, args.cores // args.threads)
    os.makedirs(args.out, exist_ok=True)

    print(f"signoff-queue: {len(runs)} runs, at most {slots} at once ({args.cores} cores, {args.threads} threads a run), "
          f"margin {args.margin_gib:g} GiB, memory available {mem_available_kib() / GIB:.1f} GiB", flush=True)

    build_peak_kib = 0
    idle_since = None
    while True:
        children = children_by_parent()
        running = [run for run in runs if run.process and run.status is None]
        for run in running:
            run.rss_kib = tree_rss_kib(run.process.pid, children)
            run.seen_peak_kib = max(run.seen_peak_kib, run.rss_kib)
            status = run.process.poll()
            if status is not None:
                run.status = status
                run.ended = time.time()
                print(f"signoff-queue: {run.name} ended with exit {status} at {time.strftime('%H:%M:%S')}, "
                      f"peak {run.seen_peak_kib / GIB:.1f} GiB", flush=True)
        if args.build_pid:
            skip = {run.process.pid for run in runs if run.process}
            skip.add(os.getpid())
            build_peak_kib = max(build_peak_kib, tree_rss_kib(args.build_pid, children, skip))

        running = [run for run in runs if run.process and run.status is None]
        waiting = [run for run in runs if run.process is None]
        if not running and not waiting:
            break

        ready = [run for run in waiting
                 if run.after is None or next(r for r in runs if r.name == run.after).status is not None]
        if ready and len(running) < slots:
            run = ready[0]
            still_to_come = sum(max(0, r.peak_kib - r.rss_kib) for r in running)
            headroom = mem_available_kib() - still_to_come
            if headroom >= run.peak_kib + margin_kib:
                command = ["signoff", "run", f"signoff/{run.name}.toml", "--out", os.path.join(args.out, run.name)]
                if args.release:
                    command.insert(3, "--release")
                log = open(os.path.join(args.out, f"{run.name}.log"), "w")
                run.process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                               preexec_fn=mark_for_oom(args.oom_score))
                run.started = time.time()
                idle_since = None
                print(f"signoff-queue: {run.name} started at {time.strftime('%H:%M:%S')}, headroom {headroom / GIB:.1f} GiB "
                      f"after {still_to_come / GIB:.1f} GiB kept for runs in progress", flush=True)
                continue
            if not running:
                idle_since = idle_since or time.time()
                if time.time() - idle_since > args.wait_limit_s:
                    print(f"signoff-queue: {run.name} needs {(run.peak_kib + margin_kib) / GIB:.1f} GiB and has waited "
                          f"{args.wait_limit_s} s with {headroom / GIB:.1f} GiB free and no run in progress", flush=True)
                    for other in waiting:
                        other.status = "not started"
                    break
        time.sleep(args.interval_s)

    table = os.path.join(args.out, "memory.txt")
    with open(table, "w") as out:
        out.write(f"{'run':<26} {'start':>8} {'end':>8} {'minutes':>7} {'peak GiB':>8} {'budget':>6}  exit\n")
        for run in runs:
            start = time.strftime("%H:%M:%S", time.localtime(run.started)) if run.started else "-"
            end = time.strftime("%H:%M:%S", time.localtime(run.ended)) if run.ended else "-"
            minutes = f"{(run.ended - run.started) / 60:.1f}" if run.ended else "-"
            out.write(f"{run.name:<26} {start:>8} {end:>8} {minutes:>7} {run.seen_peak_kib / GIB:>8.1f} "
                      f"{run.peak_kib / GIB:>6.1f}  {run.status}\n")
        if args.build_pid:
            out.write(f"rest of the build peak {build_peak_kib / GIB:.1f} GiB\n")
        out.write(f"machine {os.cpu_count()} cores, {mem_total_gib():.1f} GiB\n")
    print(open(table).read(), end="", flush=True)
    over = [run.name for run in runs if run.seen_peak_kib > run.peak_kib]
    if over:
        print(f"signoff-queue: over their measured peak: {' '.join(over)}", flush=True)
    return 0 if all(run.status == 0 for run in runs) else 1


def mem_total_gib():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemTotal:"):
                return int(line.split()[1]) / GIB
    return 0.0


if __name__ == "__main__":
    sys.exit(main())
