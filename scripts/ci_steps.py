#!/usr/bin/env python3
"""Run the CI steps in two lanes and judge each failure against signoff/pending."""
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# name, command, steps of the same lane that must have passed first
FUNCTION_LANE = [
    ("docs", "make docs", []),
    ("test_model", "make test-model", []),
    ("vt_mix_case", "make vt-mix-case", []),
    ("floorplan_case", "make check-floorplan-case", []),
    ("xprop", "make xprop", []),
    ("signoff_function_top", "make ci-signoff-top", []),
    ("signoff_function_port", "make ci-signoff-port", []),
]

FLOW_LANE = [
    ("synth_port", "make synth-port", []),
    ("vt_mix_port", "make vt-mix-port", ["synth_port"]),
    ("place_port", "make place-port", ["synth_port"]),
    ("early_port", "make ci-early-port", ["place_port"]),
    ("floorplan_port", "make check-floorplan-port", ["place_port"]),
    ("route_port", "make final-port views-port", ["place_port"]),
    ("layout_port", "make ci-layout-port", ["route_port"]),
    ("lec_final_port", "make lec-final-port", ["route_port"]),
    ("synth_top", "make synth-top PORT_LIB=build/flow_port/views/rtr_port_ss.lib", ["route_port"]),
    ("vt_mix_top", "make vt-mix-top", ["synth_top"]),
    ("place_top", "make place-top", ["synth_top"]),
    ("early_top", "make ci-early-top", ["place_top"]),
    ("floorplan_top", "make check-floorplan-top", ["place_top"]),
    ("route_top", "make final-top", ["place_top"]),
    ("layout_top", "make ci-layout-top", ["route_top"]),
    ("lec_final_top", "make lec-final-top", ["route_top"]),
    ("flow_checks", "make -k port-skew scan-shift vt-mix-final-port vt-mix-final-top power-sources", ["route_top"]),
    ("clock_insertion", "make clock-insertion", ["route_top"]),
    ("flat_timing", "make flat-timing", ["route_top"]),
    ("checks_cases", "make -k checks-cases", ["route_top"]),
]


def pending_keys():
    keys = {}
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def run_lane(steps, results, lock):
    for name, command, needs in steps:
        with lock:
            missing = [need for need in needs if results.get(need) != "pass"]
        if missing:
            with lock:
                results[name] = "fail"
                print(f"{name}: FAIL (not run: {', '.join(missing)} did not pass)", flush=True)
            continue
        log = LOGS / f"{name}.log"
        start = time.time()
        with log.open("w") as handle:
            code = subprocess.call(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        with lock:
            if code == 0:
                results[name] = "pass"
                print(f"{name}: pass ({minutes:.1f} min)", flush=True)
            else:
                results[name] = "fail"
                print(f"{name}: FAIL ({minutes:.1f} min, exit {code}, log build/ci/{name}.log)", flush=True)
                for line in log.read_text(errors="replace").splitlines()[-15:]:
                    print(f"    {line}", flush=True)


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    listed = pending_keys()
    results = {}
    lock = threading.Lock()
    start = time.time()
    lanes = [threading.Thread(target=run_lane, args=(lane, results, lock)) for lane in (FUNCTION_LANE, FLOW_LANE)]
    for lane in lanes:
        lane.start()
    for lane in lanes:
        lane.join()

    failed = [name for name, verdict in results.items() if verdict == "fail"]
    unlisted = [name for name in failed if f"ci_{name}" not in listed]
    for name in failed:
        if name not in unlisted:
            print(f"listed miss: {name}: {listed['ci_' + name]}")
    for name in unlisted:
        print(f"unlisted failure: {name}")
    print(f"CI took {(time.time() - start) / 60:.0f} minutes")
    passed = len(results) - len(failed)
    print(f"{passed} passed, {len(unlisted)} failed, {len(failed) - len(unlisted)} skipped")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
