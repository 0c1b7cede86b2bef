#!/usr/bin/env python3
# Idle and full-load power on the netlist

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
CORE_PERIOD_NS = 10.0
TOOL_TIMEOUT_S = 1800

# Each simulation is bounded by its own work, never by a fixed time. A whole
# run fails when its log has not grown for STALL_S, and it prints a PROGRESS
# line every 50 us of simulated time (about 2 s on a quiet machine). A traced
# run may take TRACE_FACTOR times as long as its untraced run did, plus
# TRACE_START_S; tracing made the runs about 10 times slower on a quiet machine.
STALL_S = 600
BUILD_STALL_S = 900
TRACE_FACTOR = 30.0
TRACE_START_S = 60
REPORT_EVERY_S = 120

# run name, plusargs, window figures
RUNS = (
    ("workload", ["+test=workload"], "workload_from_ns", "workload_to_ns"),
    ("idle", ["+test=idle"], "idle_from_ns", "idle_to_ns"),
)

started = time.time()


def say(text):
    print(f"check-power: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    with open(log, "w") as channel:
        try:
            return subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=env).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")


def reached(log):
    # Last simulated time that the log shows
    found = None
    for line in open(log, errors="replace"):
        match = re.match(r"(?:PROGRESS|TRACE start|TRACE stop) (\d+) ns", line)
        if match:
            found = int(match.group(1))
    return found


def watch(jobs):
    # Run jobs side by side. Each job is a dict with name, command and log, and
    # optionally bound (seconds from its start) and stall (seconds without new
    # output). Returns each job's status and wall time.
    began = time.time()
    for job in jobs:
        job["channel"] = open(job["log"], "w")
        job["process"] = subprocess.Popen(job["command"], stdout=job["channel"], stderr=subprocess.STDOUT)
        job["size"] = 0
        job["changed"] = began
        job["seconds"] = None
    reported = began
    while any(job["seconds"] is None for job in jobs):
        time.sleep(2)
        now = time.time()
        for job in jobs:
            if job["seconds"] is not None:
                continue
            if job["process"].poll() is not None:
                job["seconds"] = now - began
                job["channel"].close()
                continue
            size = os.path.getsize(job["log"])
            if size != job["size"]:
                job["size"] = size
                job["changed"] = now
            fault = None
            if job.get("bound") and now - began > job["bound"]:
                fault = f"passed its bound of {job['bound']:.0f} s ({job['why']})"
            elif job.get("stall") and now - job["changed"] > job["stall"]:
                fault = f"printed nothing for {job['stall']} s"
            if fault:
                for other in jobs:
                    if other["process"].poll() is None:
                        other["process"].kill()
                        other["process"].wait()
                at = reached(job["log"])
                where = f" at {at} ns" if at is not None else " before its first progress line"
                fail(f"the {job['name']} {fault}{where}, after {now - began:.0f} s, see {job['log']}")
        if now - reported >= REPORT_EVERY_S:
            reported = now
            for job in jobs:
                if job["seconds"] is None:
                    at = reached(job["log"]) if job.get("stall") or job.get("bound") else None
                    bound = f", bound {job['bound']:.0f} s" if job.get("bound") else ""
                    say(f"{job['name']} still running after {now - began:.0f} s"
                        f"{f', at {at} ns' if at is not None else ''}{bound}")
    return [job["process"].returncode for job in jobs], [job["seconds"] for job in jobs]


def digest(paths, extra):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as channel:
            hasher.update(channel.read())
    return hasher.hexdigest()


# Activity

def write_netlist(layout, out):
    netlist = os.path.join(out, "netlist.v")
    if layout.endswith(".odb"):
        script = os.path.join(out, "write_netlist.tcl")
        with open(script, "w") as channel:
            channel.write(f"read_db {layout}\nwrite_verilog {netlist}\n")
        say(f"writing the netlist of {layout}")
        if run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(out, "write_netlist.log"),
               600) != 0 or not os.path.exists(netlist):
            fail(f"OpenROAD could not write the netlist of {layout}, see {out}/write_netlist.log")
    else:
        shutil.copyfile(layout, netlist)
    return netlist


def write_cell_models(out):
    models = os.path.join(out, "cells.v")
    liberty = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    env = dict(os.environ, TMPDIR="/tmp")
    if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
           os.path.join(out, "cells.log"), TOOL_TIMEOUT_S, env) != 0:
        fail(f"Yosys could not write cell models from {liberty}, see {out}/cells.log")
    return models


def build_simulation(design, netlist, models, sim_dir):
    sram_dir = f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    sources = [models, "tests/checks/power_cells.v",
               f"{sram_dir}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               f"{sram_dir}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    sources += [f"{sram_dir}/{macro}.v" for macro in design["macros"]]
    sources += [netlist] + design["bench"]["files"] + ["tests/checks/power_trace.sv"]
    binary = os.path.join(sim_dir, "power_sim")
    stamp = os.path.join(sim_dir, "stamp")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    key = digest(sources, version)

    # Reuse a build of the same sources
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == key:
        say(f"reusing the simulation built from the same sources ({version})")
        return binary

    # Cells run at zero delay from their Liberty functions; the memories' models
    # are taken without timing checks, and the C++ is built without optimization
    # because the build takes far longer than the runs.
    say(f"building the gate-level simulation with {version}, about 3 to 4 minutes on a quiet machine")
    shutil.rmtree(sim_dir, ignore_errors=True)
    os.makedirs(sim_dir)
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "+define+FUNCTIONAL",
               "--top-module", "power_trace", "--build-jobs", "2",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", sim_dir, "-o", "power_sim"] + sources
    log = os.path.join(sim_dir, "build.log")
    statuses, seconds = watch([{"name": "Verilator build", "command": command, "log": log,
                                "stall": BUILD_STALL_S}])
    if statuses[0] != 0 or not os.path.exists(binary):
        fail(f"Verilator could not build the simulation, see {log}")
    with open(stamp, "w") as channel:
        channel.write(key)
    say(f"built in {seconds[0]:.0f} s")
    return binary


def figures(log):
    found = {}
    for line in open(log, errors="replace"):
        match = re.match(r"FIGURE (\S+) (\S+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def bench_passed(log):
    lines = [line.strip() for line in open(log, errors="replace") if line.strip()]
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    return verdicts == ["BENCH PASS"]


def trim_saif(raw, trimmed, from_ns, to_ns):
    # Keep the window only and the one top instance that OpenSTA reads
    text = open(raw).read()
    match = re.search(r"\(DURATION (\d+)\)", text)
    if not match or "(TIMESCALE 1ps)" not in text:
        fail(f"{raw} has no duration in ps")
    window = round((to_ns - from_ns) * 1000)
    shift = int(match.group(1)) - window
    if abs(shift - round(from_ns * 1000)) > 1:
        fail(f"{raw} lasts {int(match.group(1))} ps, expected the run up to {to_ns:.0f} ns")
    text = text.replace(match.group(0), f"(DURATION {window})", 1)
    text = re.sub(r"\(T0 (\d+)\)", lambda found: f"(T0 {int(found.group(1)) - shift})", text)
    if re.search(r"\(T0 -", text):
        fail(f"{raw} has a net low for less time than the window began")
    head = text.index(" (INSTANCE ")
    begin = text.find(" (INSTANCE power_trace")
    if begin < 0:
        fail(f"{raw} has no instance power_trace")
    depth = 0
    end = begin
    while end < len(text):
        if text[end] == "\\":
            end += 2
            continue
        if text[end] == "(":
            depth += 1
        elif text[end] == ")":
            depth -= 1
            if depth == 0:
                break
        end += 1
    with open(trimmed, "w") as channel:
        channel.write(text[:head] + text[begin:end + 1] + "\n)\n")

    # The core clock must have toggled twice a cycle in the window
    clock = re.search(r"\(INSTANCE dut\s*\(NET\s.*?\(clk_core \(T0 \d+\) \(T1 \d+\).*?\(TC (\d+)\)", text, re.S)
    expected = 2 * (to_ns - from_ns) / CORE_PERIOD_NS
    if not clock or abs(int(clock.group(1)) - expected) > 2:
        fail(f"clk_core toggles {clock.group(1) if clock else 'not found'} times in {raw}, expected {expected:.0f}")


def simulate(binary, out, trace_factor):
    # Run each bench run whole, then again with the trace over its window
    windows = {}
    jobs = [{"name": f"{name} run", "command": [binary] + plusargs + [f"+period_ns={CORE_PERIOD_NS:g}"],
             "log": os.path.join(out, f"{name}_run.log"), "stall": STALL_S} for name, plusargs, _, _ in RUNS]
    say("running the workload and idle runs on the netlist")
    statuses, untraced = watch(jobs)
    for (name, _, start, stop), status, seconds, job in zip(RUNS, statuses, untraced, jobs):
        found = figures(job["log"])
        if status != 0 or not bench_passed(job["log"]):
            fail(f"the {name} run does not pass on the netlist (status {status}), see {job['log']}")
        if start not in found or stop not in found:
            fail(f"the {name} run prints no FIGURE {start} and {stop}, so it has no power window")
        windows[name] = (found[start], found[stop])
        say(f"{name} run passes on the netlist in {seconds:.0f} s, window {found[start]:.0f} to "
            f"{found[stop]:.0f} ns")

    jobs = []
    for (name, plusargs, _, _), seconds in zip(RUNS, untraced):
        from_ns, to_ns = windows[name]
        bound = trace_factor * seconds + TRACE_START_S
        jobs.append({"name": f"traced {name} run",
                     "command": [binary] + plusargs + [f"+period_ns={CORE_PERIOD_NS:g}",
                                                       f"+trace_from_ns={from_ns:.0f}", f"+trace_to_ns={to_ns:.0f}",
                                                       f"+trace_file={out}/{name}_raw.saif"],
                     "log": os.path.join(out, f"{name}_trace.log"), "stall": STALL_S, "bound": bound,
                     "why": f"{trace_factor:g} times the untraced run's {seconds:.0f} s, plus {TRACE_START_S} s"})
    say("tracing the windows")
    statuses, traced = watch(jobs)
    for (name, _, _, _), status, seconds, job in zip(RUNS, statuses, traced, jobs):
        from_ns, to_ns = windows[name]
        log = job["log"]
        stops = [line for line in open(log, errors="replace") if line.startswith("TRACE stop")]
        if status != 0 or not stops or not os.path.exists(f"{out}/{name}_raw.saif"):
            fail(f"the traced {name} run did not reach {to_ns:.0f} ns, see {log}")
        if "BENCH FAIL" in open(log, errors="replace").read():
            fail(f"the traced {name} run failed before the end of its window, see {log}")
        say(f"traced {name} run reached {to_ns:.0f} ns in {seconds:.0f} s of its bound of {job['bound']:.0f} s")
        trim_saif(f"{out}/{name}_raw.saif", f"{out}/{name}.saif", from_ns, to_ns)
    return windows


def analyse(design, layout, spef, windows, out):
    for name, _, _, _ in RUNS:
        from_ns, to_ns = windows[name]
        env = dict(os.environ, POWER_DESIGN=layout, POWER_SPEF=spef, POWER_SAIF=f"{out}/{name}.saif",
                   POWER_MACROS=" ".join(design["macros"]))
        say(f"report_power on the {name} window")
        log = os.path.join(out, f"{name}_power.log")
        if run(["openroad", "-no_init", "-no_splash", "-exit", "tests/checks/power.tcl"], log, TOOL_TIMEOUT_S, env) != 0:
            fail(f"OpenROAD stopped in tests/checks/power.tcl, see {log}")
        with open(os.path.join(out, f"{name}.rpt"), "w") as channel:
            channel.write(f"power run {name}\npower window {from_ns:.0f} {to_ns:.0f} ns\n")
            channel.write(open(log).read())


# Judgement

def read_report(path):
    if not os.path.exists(path):
        fail(f"no report {path}")
    report = {"groups": {}}
    for line in open(path, errors="replace"):
        line = line.rstrip()
        if match := re.match(r"power (run|design|wires|corner|activity) (.+)$", line):
            report[match.group(1)] = match.group(2)
        elif match := re.match(r"power window (\d+) (\d+) ns$", line):
            report["window"] = (float(match.group(1)), float(match.group(2)))
        elif match := re.match(r"power clock (\S+) ([0-9.]+) ns$", line):
            report["clock"] = (match.group(1), float(match.group(2)))
        elif match := re.match(r"power clock network ((?:\S+ \d+ ?)+)$", line):
            words = match.group(1).split()
            report["network"] = {kind: int(count) for kind, count in zip(words[::2], words[1::2])}
        elif match := re.match(r"saif\s+(\d+)$", line):
            report["annotated"] = int(match.group(1))
        elif match := re.match(r"unannotated\s+(\d+)$", line):
            report["unannotated"] = int(match.group(1))
        elif match := re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                               line):
            try:
                report["groups"][match.group(1)] = float(match.group(5))
            except ValueError:
                fail(f"unreadable power line in {path}: {line}")
    needed = ["run", "design", "wires", "corner", "window", "clock", "network", "annotated", "unannotated"]
    missing = [key for key in needed if key not in report]
    missing += [group for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
                if group not in report["groups"]]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    groups = report["groups"]
    report["cells_mw"] = 1000 * (groups["Sequential"] + groups["Combinational"] + groups["Clock"] + groups["Pad"])
    report["macro_mw"] = 1000 * groups["Macro"]
    report["clock_mw"] = 1000 * groups["Clock"]
    report["clock_pct"] = 100 * report["clock_mw"] / report["cells_mw"] if report["cells_mw"] > 0 else 0.0
    if abs(report["cells_mw"] + report["macro_mw"] - 1000 * groups["Total"]) > 0.005 * 1000 * groups["Total"]:
        fail(f"the groups in {path} do not add up to the total")
    report["annotated_pct"] = 100 * report["annotated"] / max(1, report["annotated"] + report["unannotated"])
    return report


def judge(reports, final_layout):
    full = read_report(os.path.join(reports, "workload.rpt"))
    idle = read_report(os.path.join(reports, "idle.rpt"))

    # Print both figures with their corner, window and source
    print()
    print(f"{'run':10}{'corner':16}{'window ns':>22}{'cycles':>9}{'cells mW':>10}{'clock mW':>10}{'share':>7}"
          f"{'SRAM mW':>9}{'annotated':>11}")
    for report in (full, idle):
        from_ns, to_ns = report["window"]
        print(f"{report['run']:10}{report['corner']:16}{from_ns:>10.0f} to {to_ns:<8.0f}"
              f"{(to_ns - from_ns) / report['clock'][1]:>9.0f}{report['cells_mw']:>10.3f}{report['clock_mw']:>10.3f}"
              f"{report['clock_pct']:>6.1f}%{report['macro_mw']:>9.4f}{report['annotated_pct']:>10.1f}%")
    for report in (full, idle):
        print(f"{report['run']}: {report['design']}, wires {report['wires']}, corner {report['corner']}, "
              f"clock {report['clock'][0]} at {report['clock'][1]:g} ns, activity {report['activity']}")
    labels = {"gates": "clock gates", "muxes": "clock muxes", "no_output": "cells without output or power"}
    network = ", ".join(f"{count} {labels.get(kind, kind)}" for kind, count in full["network"].items() if count)
    print(f"clock group of report_power: {network}")
    ratio = 100 * idle["cells_mw"] / full["cells_mw"] if full["cells_mw"] > 0 else float("inf")
    print(f"idle / full load, standard cells: {ratio:.1f}% (limit {LIMIT_PCT:g}%)")
    print(f"clock network share of standard-cell power: idle {idle['clock_pct']:.1f}%, "
          f"full load {full['clock_pct']:.1f}%")
    print()

    faults = []
    if ratio > LIMIT_PCT:
        faults.append(f"idle is {ratio:.1f}% of full load, above {LIMIT_PCT:g}%")
    for report in (full, idle):
        if report["annotated_pct"] < MIN_ANNOTATED_PCT:
            faults.append(f"the {report['run']} trace annotates {report['annotated_pct']:.1f}% of pins, "
                          f"under {MIN_ANNOTATED_PCT:g}%")
        drivers = sum(count for kind, count in report["network"].items() if kind != "no_output")
        if report["clock_mw"] <= 0 or drivers == 0:
            faults.append(f"the {report['run']} report has no clock network power ({report['clock_mw']:.3f} mW "
                          f"from {drivers} clock cells), so the clocks were not traced through the netlist")
        if report["design"] != final_layout or not report["wires"].startswith("extracted"):
            faults.append(f"the {report['run']} figure comes from {report['design']} with wires {report['wires']}, "
                          f"not from {final_layout} with extracted parasitics")
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    say(f"PASS, idle at {ratio:.1f}% of full load, clock network {idle['clock_pct']:.1f}% of idle and "
        f"{full['clock_pct']:.1f}% of full load, after {time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", default="build/gabbro_mrp/final.odb")
    parser.add_argument("--spef", default="")
    parser.add_argument("--final", default="build/gabbro_mrp/final.odb")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--reports", help="judge the reports in this folder without simulating")
    parser.add_argument("--sim", help="folder of the simulation build (default: OUT/sim)")
    parser.add_argument("--trace-factor", type=float, default=TRACE_FACTOR,
                        help="bound of a traced run, in multiples of its untraced run's time")
    args = parser.parse_args()

    if args.reports:
        judge(args.reports, args.final)
        return

    # Inputs must all be there
    for tool in ("verilator", "openroad", "yosys"):
        if not shutil.which(tool):
            fail(f"{tool} is not installed")
    if "PDK_ROOT" not in os.environ or "FLOW_HOME" not in os.environ:
        fail("PDK_ROOT and FLOW_HOME must be set")
    if not os.path.exists(args.layout):
        fail(f"no {args.layout}: the final layout is not built yet. For figures from an earlier stage, "
             f"give POWER_LAYOUT=build/gabbro_mrp/6_place.odb or build/gabbro_mrp/1_synth.v")
    if args.layout == args.final and not args.spef:
        fail(f"no parasitics given for {args.layout}")
    if args.spef and not os.path.exists(args.spef):
        fail(f"no {args.spef}: the parasitics of the final layout are not extracted yet")
    design = json.load(open("design.json"))
    os.makedirs(args.out, exist_ok=True)
    say(f"input {args.layout}, parasitics {args.spef or 'none given'}")

    netlist = write_netlist(args.layout, args.out)
    models = write_cell_models(args.out)
    binary = build_simulation(design, netlist, models, args.sim or os.path.join(args.out, "sim"))
    windows = simulate(binary, args.out, args.trace_factor)
    analyse(design, args.layout, args.spef, windows, args.out)
    judge(args.out, args.final)


if __name__ == "__main__":
    main()
