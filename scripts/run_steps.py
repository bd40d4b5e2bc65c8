#!/usr/bin/env python3
import argparse
import os
import queue
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path


# STEPS
# A step is NAME:CORES:GROUP, optionally followed by :VAR=VALUE,VAR=VALUE for
# its make call. Steps of one group run one after another in the given order.
class Step:
    def __init__(self, text, total):
        fields = text.split(":", 3)
        if len(fields) < 3 or not fields[0] or not fields[1].isdigit() or not fields[2]:
            raise SystemExit(f"run_steps: cannot read step '{text}', which must be NAME:CORES:GROUP[:VAR=VALUE,...]")
        self.name, self.group = fields[0], fields[2]
        self.cores = min(max(1, int(fields[1])), total)
        self.settings = [setting for setting in (fields[3].split(",") if len(fields) == 4 else []) if setting]
        self.process = None
        self.start = None
        self.seconds = None
        self.passed = None


def arguments():
    parser = argparse.ArgumentParser(prog="run_steps.py")
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("steps", nargs="+")
    return parser.parse_args()


def main():
    args = arguments()
    total = max(1, args.cores)
    steps = [Step(text, total) for text in args.steps]
    names = [step.name for step in steps]
    if len(set(names)) != len(names):
        raise SystemExit("run_steps: a step is listed twice")
    args.logs.mkdir(parents=True, exist_ok=True)
    for step in steps:
        (args.logs / f"{step.name}.log").unlink(missing_ok=True)

    ended = queue.Queue()
    running = []
    waiting = list(steps)
    free = total
    begun = time.monotonic()

    def stop(number, _frame):
        # The steps stay in this process group, so that a stop sent to the
        # group reaches every tool. A stop sent to the runner alone is passed
        # on to the whole group in the same way.
        signal.signal(signal.SIGINT, signal.SIG_IGN)
        signal.signal(signal.SIGTERM, signal.SIG_IGN)
        os.killpg(0, signal.SIGTERM)
        for step in running:
            step.process.wait()
        print(f"run_steps: stopped by signal {number}; not finished: {' '.join(step.name for step in running + waiting)}",
              flush=True)
        os._exit(128 + number)

    signal.signal(signal.SIGINT, stop)
    signal.signal(signal.SIGTERM, stop)

    def launch(step):
        log = open(args.logs / f"{step.name}.log", "wb")
        command = [*args.make.split(), "--no-print-directory", step.name, *step.settings]
        step.start = time.monotonic()
        step.process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT)
        log.close()
        threading.Thread(target=lambda: ended.put((step, step.process.wait())), daemon=True).start()
        print(f"=== {step.name} started on {step.cores} core{'s' if step.cores > 1 else ''}", flush=True)

    # SCHEDULE
    # Steps are started in list order whenever their group is idle and their
    # cores are free. Only the first waiting step of a group can start, and
    # one that does not fit lets later steps of other groups past. A step's
    # cores were cut to the machine's, so it always fits on an idle one.
    while waiting or running:
        taken = {step.group for step in running}
        for step in list(waiting):
            if step.group in taken:
                continue
            taken.add(step.group)
            if step.cores <= free:
                waiting.remove(step)
                running.append(step)
                free -= step.cores
                launch(step)
        step, status = ended.get()
        running.remove(step)
        free += step.cores
        step.seconds = round(time.monotonic() - step.start)
        step.passed = status == 0
        sys.stdout.write((args.logs / f"{step.name}.log").read_text(errors="replace"))
        verdict = "passed" if step.passed else f"FAILED (exit {status})"
        print(f"=== {step.name} {verdict} in {step.seconds} s", flush=True)

    # SUMMARY
    width = max(len(step.name) for step in steps)
    print(f"{'step':{width}}  cores  start s  time s  verdict")
    for step in steps:
        print(f"{step.name:{width}}  {step.cores:5}  {round(step.start - begun):7}  {step.seconds:6}  "
              f"{'passed' if step.passed else 'FAILED'}")
    failed = [step.name for step in steps if not step.passed]
    print(f"all steps took {round(time.monotonic() - begun)} s on {total} cores; logs in {args.logs}")
    if failed:
        print("failed: " + " ".join(failed))
    print(f"{len(steps) - len(failed)} passed, {len(failed)} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
