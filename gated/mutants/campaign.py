#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import json
import os
import queue
import shlex
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gates  # noqa: E402


def passed(log, status):
    # exit 0, BENCH PASS last and no failure line, as for the bench's own runs
    if status != 0:
        return False
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1].strip() != "BENCH PASS":
        return False
    return not any(line.startswith(("BENCH FAIL", "BENCH ERROR")) for line in lines)


def run_name(plusargs):
    return plusargs.replace("+", "").replace("=", "-").replace(" ", "_")


class Campaign:
    def __init__(self, args):
        self.args = args
        with open(args.design) as handle:
            design = json.load(handle)
        self.rtl_files = design["files"]
        bench = design["bench"]
        self.benches = [("design", bench["top"], bench["files"], bench["plusargs"])]
        self.equivalent = {}
        self.lock = threading.Lock()
        self.results = {}
        self.started = time.time()

    def files(self, rtl_dir):
        prefix = self.args.source_rtl.rstrip("/") + "/"
        found = []
        for path in self.rtl_files:
            if not path.startswith(prefix):
                raise ValueError(f"{path} is not under {prefix}")
            found.append(os.path.join(rtl_dir, path[len(prefix):]))
        return found

    def run(self, cpu, folder, rtl_dir, bench, plusargs):
        label, top, bench_files, _ = bench
        log = os.path.join(folder, f"{label}_{run_name(plusargs)}.log")
        command = ["taskset", "-c", str(cpu)] + shlex.split(self.args.sim.format(cache=os.path.join(folder, "cache")))
        command += ["--top", top] + bench_files + self.files(rtl_dir) + plusargs.split()
        start = time.time()
        with open(log, "w") as output:
            try:
                status = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=self.args.timeout).returncode
                timed_out = False
            except subprocess.TimeoutExpired:
                status, timed_out = -1, True
        seconds = time.time() - start
        if timed_out:
            with open(log, "a") as output:
                output.write(f"\nno verdict after {self.args.timeout} s\n")
        return {"bench": label, "plusargs": plusargs, "passed": not timed_out and passed(log, status),
                "timed_out": timed_out, "seconds": round(seconds, 2)}

    def reference(self, cpu):
        # every run of the bench on the unmutated copy
        folder = os.path.join(self.args.out, "reference")
        os.makedirs(folder, exist_ok=True)
        runs = []
        for bench in self.benches:
            if not bench[3]:
                continue
            for plusargs in bench[3]:
                runs.append(self.run(cpu, folder, self.args.rtl, bench, plusargs))
        shutil.rmtree(os.path.join(folder, "cache"), ignore_errors=True)
        return {"name": "reference", "runs": runs}

    def mutant(self, cpu, mutant):
        folder = os.path.join(self.args.out, "runs", gates.folder_name(mutant))
        if os.path.exists(folder):
            shutil.rmtree(folder)
        rtl_dir = os.path.join(folder, "rtl")
        gates.write(self.args.rtl, mutant, rtl_dir)
        runs = []
        caught = None
        for bench in self.benches:
            for plusargs in bench[3]:
                result = self.run(cpu, folder, rtl_dir, bench, plusargs)
                runs.append(result)
                if not result["passed"]:
                    caught = result
                    break
            if caught:
                break
        shutil.rmtree(os.path.join(folder, "cache"), ignore_errors=True)
        outcome = {"name": mutant["name"], "gate": mutant["gate"], "kind": mutant["kind"], "term": mutant["term"],
                   "enable": mutant["changed"], "runs": runs,
                   "caught": caught is not None,
                   "bench": caught["bench"] if caught else "",
                   "first_failing_run": (caught["plusargs"] + (" (time-out)" if caught["timed_out"] else "")) if caught else "",
                   "seconds": round(sum(run["seconds"] for run in runs), 2)}
        with open(os.path.join(folder, "result.json"), "w") as handle:
            json.dump(outcome, handle, indent=1)
        return outcome

    def worker(self, cpu, jobs):
        while True:
            try:
                kind, job = jobs.get_nowait()
            except queue.Empty:
                return
            try:
                outcome = self.reference(cpu) if kind == "reference" else self.mutant(cpu, job)
            except Exception as error:
                outcome = {"name": job["name"] if job else "reference", "error": str(error)}
            with self.lock:
                self.results[outcome["name"]] = outcome
                self.report(outcome)

    def report(self, outcome):
        elapsed = time.time() - self.started
        if "error" in outcome:
            print(f"[{elapsed:6.0f} s] error {outcome['name']}: {outcome['error']}", flush=True)
        elif outcome["name"] == "reference":
            failed = [run for run in outcome["runs"] if not run["passed"]]
            print(f"[{elapsed:6.0f} s] reference: {len(outcome['runs']) - len(failed)} of {len(outcome['runs'])} runs pass",
                  flush=True)
        elif outcome["caught"]:
            print(f"[{elapsed:6.0f} s] caught {outcome['name']} by the {outcome['bench']} bench, "
                  f"{outcome['first_failing_run']}", flush=True)
        elif outcome["name"] in self.equivalent:
            print(f"[{elapsed:6.0f} s] survives {outcome['name']}, listed as equivalent", flush=True)
        else:
            print(f"[{elapsed:6.0f} s] SURVIVES {outcome['name']}", flush=True)

    def execute(self, mutants):
        jobs = queue.Queue()
        jobs.put(("reference", None))
        for mutant in mutants:
            jobs.put(("mutant", mutant))
        threads = [threading.Thread(target=self.worker, args=(cpu, jobs)) for cpu in self.args.cpus]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            cpus.extend(range(int(low), int(high) + 1))
        else:
            cpus.append(int(part))
    return cpus


def read_equivalent(path):
    # mutant name and reason, tab-separated
    listed = {}
    if not path:
        return listed
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].strip():
                raise ValueError(f"{path}:{number}: expected a mutant and its reason, tab-separated")
            listed[fields[0].strip()] = fields[1].strip()
    return listed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source-rtl", required=True, help="folder that the design's file list names")
    parser.add_argument("--rtl", required=True, help="unmutated copy that every mutant starts from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, {cache} for a build folder of its own")
    parser.add_argument("--cpus", type=cpu_list, default=cpu_list("0-7"))
    parser.add_argument("--timeout", type=int, default=180)
    parser.add_argument("--equivalent", help="mutants that no port can show, with the reason")
    parser.add_argument("--only", nargs="*", help="mutants to run, as names or patterns")
    parser.add_argument("--same", nargs="*", help="only a rewrite of each named gate that changes nothing")
    parser.add_argument("--top", default=gates.TOP, help="top module that the gate paths start from")
    parser.add_argument("--label", default="gated-enable-mutants", help="name of the campaign in its verdict")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    equivalent = read_equivalent(args.equivalent)
    every = gates.mutants(args.rtl, args.top)
    names = {mutant["name"] for mutant in every}
    stale = sorted(name for name in equivalent if name not in names)
    if args.same:
        mutants = [gates.same(args.rtl, gate, args.top) for gate in args.same]
    elif args.only:
        mutants = [mutant for mutant in every if any(fnmatch.fnmatchcase(mutant["name"], pattern) for pattern in args.only)]
    else:
        mutants = every
    campaign = Campaign(args)
    campaign.equivalent = equivalent
    print(f"{len({mutant['gate'] for mutant in mutants})} gates, {len(mutants)} mutants, "
          f"{len(args.cpus)} runs at a time on cpus {','.join(map(str, args.cpus))}", flush=True)
    if stale:
        print(f"FAIL {args.label}: listed as equivalent but not made: {', '.join(stale)}")
        return 1
    if not campaign.benches[0][3]:
        print(f"FAIL {args.label}: no plusarg sets in {args.design}")
        return 1
    if not mutants:
        print(f"FAIL {args.label}: no mutant selected")
        return 1
    campaign.execute(mutants)
    elapsed = time.time() - campaign.started

    results = campaign.results
    with open(os.path.join(args.out, "summary.csv"), "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["gate", "kind", "term", "enable", "caught", "bench", "first_failing_run", "seconds"])
        for mutant in mutants:
            outcome = results.get(mutant["name"], {})
            if "caught" not in outcome:
                table.writerow([mutant["gate"], mutant["kind"], mutant["term"], mutant["changed"], "error", "", "", ""])
                continue
            bench = outcome["bench"] or ("equivalent" if mutant["name"] in equivalent else "")
            table.writerow([mutant["gate"], mutant["kind"], mutant["term"], mutant["changed"],
                            "yes" if outcome["caught"] else "no", bench, outcome["first_failing_run"],
                            outcome["seconds"]])
    cpu_seconds = sum(run["seconds"] for outcome in results.values() for run in outcome.get("runs", []))
    with open(os.path.join(args.out, "results.json"), "w") as handle:
        json.dump({"seconds": round(elapsed, 1), "cpu_seconds": round(cpu_seconds, 1), "cpus": args.cpus,
                   "results": results}, handle, indent=1)

    reference = results.get("reference", {})
    errors = [name for name, outcome in results.items() if "error" in outcome]
    failing = [run for run in reference.get("runs", []) if not run["passed"]]
    caught = [mutant["name"] for mutant in mutants if results.get(mutant["name"], {}).get("caught")]
    survived = [mutant["name"] for mutant in mutants if results.get(mutant["name"], {}).get("caught") is False]
    listed = [name for name in survived if name in equivalent]
    survivors = [name for name in survived if name not in equivalent]
    wrongly_listed = [name for name in caught if name in equivalent]
    counted = len(mutants) - len(listed)
    print(f"{len(mutants)} mutants in {elapsed:.0f} s ({cpu_seconds:.0f} s of simulation); the bench misses "
          f"{len(survived)}" + (": " + ", ".join(survived) if survived else ""))
    if errors or "runs" not in reference:
        print(f"FAIL {args.label}: no result for {', '.join(errors) or 'the reference'}")
        return 1
    if failing:
        print(f"FAIL {args.label}: the unmutated RTL fails "
              + ", ".join(f"{run['bench']} {run['plusargs']}" for run in failing))
        return 1
    if wrongly_listed:
        print(f"FAIL {args.label}: listed as equivalent but caught: {', '.join(wrongly_listed)}")
        return 1
    if survivors:
        print(f"FAIL {args.label}: {len(survivors)} of {counted} survive the design's bench: {', '.join(survivors)}")
        return 1
    line = f"PASS {args.label}: {len(caught)} of {len(mutants)} caught by the design's bench"
    if listed:
        line += f"; the {len(listed)} others survive as listed equivalents: {', '.join(listed)}"
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
