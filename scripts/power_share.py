#!/usr/bin/env python3
# Idle and partial-load power as shares of full load

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIB = "build/kit/lib"
PARTITIONS = [f"u_partition_{index}" for index in range(6)]
TOP_SCOPE = "power_trace/bench/dut"
RUNS = ["workload", "idle", "partial"]
IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 60.0

# Sign-off's power check needs 95% of the pins annotated, so the shares need no less
ANNOTATED_MIN_PCT = 95.0


class Failure(Exception):
    pass


def say(text):
    print(f"power_share: {text}", flush=True)


def need(path):
    if not os.path.exists(path):
        raise Failure(f"{path} is missing")
    return path


def run(command, log, env=None):
    say(f"running {command[0]} > {log}")
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    say(f"{command[0]} took {time.time() - start:.0f} s")
    if result.returncode != 0:
        with open(log) as stream:
            tail = stream.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise Failure(f"{command[0]} failed with exit code {result.returncode}, see {log}")


def newer(target, sources):
    if not os.path.exists(target):
        return False
    stamp = os.path.getmtime(target)
    return all(os.path.getmtime(source) <= stamp for source in sources)


def openroad(script, log, settings):
    env = dict(os.environ, TMPDIR="/tmp", **settings)
    run(["openroad", "-exit", "-no_init", "-threads", "1", script], log, env)
    with open(log) as stream:
        return [line.rstrip("\n") for line in stream]


# Netlists

def write_netlist(database, netlist, log):
    need(database)
    # Keep the old files when the netlist is the same, so that the simulation is not built again
    openroad("scripts/power_netlist.tcl", log, {"POWER_DB": database, "POWER_NETLIST": netlist + ".new"})
    for suffix in ("", ".names"):
        fresh = netlist + ".new" + suffix
        if os.path.exists(netlist + suffix) and open(fresh).read() == open(netlist + suffix).read():
            os.remove(fresh)
            say(f"{netlist + suffix} is unchanged")
        else:
            os.replace(fresh, netlist + suffix)
    with open(log) as stream:
        lines = [line for line in stream if line.startswith("power_netlist:")]
    if not lines:
        raise Failure(f"no netlist summary in {log}")
    match = re.search(r"routed (\d), placed (\d)", lines[-1])
    routed, placed = int(match.group(1)), int(match.group(2))
    if not placed:
        raise Failure(f"{database} holds no placed cells")
    return "routed" if routed else "placed"


def verilog_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def odb_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def parse_netlist(path):
    """Cell instances of a flat netlist, each with its pins and nets"""
    with open(path) as stream:
        text = stream.read()
    cells = []
    body = text[text.index(");", text.index("module ")) + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "endmodule", "module"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot read the statement {statement[:80]!r}")
        master, instance, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", connections):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                parts = re.findall(r"\\\S+\s|[^\s,{}]+", value[1:-1])
                width = len(parts)
                for position, part in enumerate(parts):
                    pins[f"{pin}[{width - 1 - position}]"] = verilog_name(part)
            else:
                pins[pin] = verilog_name(value)
        cells.append((master, verilog_name(instance), pins))
    return cells


# Simulation

def cell_models(models_dir):
    """Simulation models of the kit cells at the typical corner"""
    libraries = sorted(os.path.join(KIT_LIB, name) for name in os.listdir(need(KIT_LIB))
                       if re.match(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(L|R|SL)VT_TT_.*\.lib$", name))
    if not libraries:
        raise Failure(f"no typical Liberty in {KIT_LIB}; run make kit")
    os.makedirs(models_dir, exist_ok=True)
    cells = os.path.join(models_dir, "cells.v")
    if not newer(cells, libraries):
        script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
        run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], os.path.join(models_dir, "yosys.log"))

    # Write the clock gates, whose statetable Yosys leaves out
    gates = os.path.join(models_dir, "clock_gates.v")
    names = []
    for library in libraries:
        with open(library) as stream:
            names += re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", stream.read())
    with open(gates, "w") as stream:
        stream.write("// Generated by scripts/power_share.py: kit clock gates for simulation\n")
        for name in sorted(set(names)):
            stream.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable_latch;\n"
                         "  always_latch if (!CLK) enable_latch = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latch;\n"
                         "endmodule\n")
    return [cells, gates]


def build_simulation(sim_dir, netlists, models, jobs):
    design = json.load(open("designs/bunting_rtu.json"))
    bench = [need(path) for path in design["bench"]["files"]]
    macros = [need(path) for path in ("tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_256x64.sv")]
    wrapper = need("scripts/power_trace.sv")
    untraced = models + macros + bench + [wrapper]
    binary = os.path.join(sim_dir, "obj", "sim")
    if newer(binary, untraced + netlists):
        say(f"{binary} is up to date")
        return binary

    # Trace the netlists' nets alone, since read_saif needs nothing else
    # Verilator traces a scope only when the line that instantiates it is traced and its module is not
    # inlined, so the bench's instance of the design stays on and each netlist keeps its own scope.
    bench_top = next(path for path in bench if re.search(rf"^module\s+{design['bench']['top']}\b", open(path).read(), re.M))
    with open(bench_top) as stream:
        text = stream.read()
    match = re.search(rf"^\s*{design['top']}\s+dut\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise Failure(f"no instance dut of {design['top']} in {bench_top}")
    first = text.count("\n", 0, match.start()) + 1
    last = text.count("\n", 0, match.end()) + 1
    os.makedirs(sim_dir, exist_ok=True)
    control = os.path.join(sim_dir, "trace.vlt")
    with open(control, "w") as stream:
        stream.write("`verilator_config\n")
        for name in (design["top"], "traversal_partition"):
            stream.write(f'no_inline -module "{name}"\n')
        for path in untraced:
            stream.write(f'tracing_off -file "{path}"\n')
        stream.write(f'tracing_on -file "{bench_top}" -lines {first}-{last}\n')
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_trace", "-j", str(jobs),
               "--Mdir", os.path.join(sim_dir, "obj"), "-o", "sim", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               control] + models + macros + netlists + bench + [wrapper]
    run(command, os.path.join(sim_dir, "build.log"))
    return need(binary)


def read_figures(log):
    figures = {}
    with open(log) as stream:
        lines = stream.readlines()
    for line in lines:
        match = re.match(r"FIGURE (\S+) (-?\d+)", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    failed = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error") or "Assertion failed" in line]
    return figures, lines, failed


def simulate(binary, sim_dir, period_ns):
    """Find each run's window on the netlist, then trace the same length of each"""
    windows = {}
    for test in RUNS:
        log = os.path.join(sim_dir, f"{test}_full.log")
        run([binary, f"+test={test}", f"+period_ns={period_ns}"], log)
        figures, lines, failed = read_figures(log)
        if failed or not any(line.strip() == "BENCH PASS" for line in lines):
            raise Failure(f"run {test} did not pass on the netlist, see {log}")
        prefix = {"workload": "visits_per_kcycle", "idle": "idle", "partial": "partial_visits_per_kcycle"}[test]
        try:
            windows[test] = (figures[f"{prefix}_start_ns"], figures[f"{prefix}_end_ns"])
        except KeyError:
            raise Failure(f"run {test} printed no {prefix}_start_ns and _end_ns, see {log}")
        say(f"run {test} passes on the netlist, window {windows[test][0]} to {windows[test][1]} ns")

    length = min(end - start for start, end in windows.values())
    if length < 1000:
        raise Failure(f"the shortest window is {length} ns, too short for a steady state")
    traces = {}
    for test in RUNS:
        start = windows[test][0]
        saif = os.path.join(sim_dir, f"{test}.saif")
        log = os.path.join(sim_dir, f"{test}_trace.log")
        run([binary, f"+test={test}", f"+period_ns={period_ns}", f"+power_file={saif}",
             f"+power_from_ns={start}", f"+power_to_ns={start + length}"], log)
        figures, lines, failed = read_figures(log)
        if failed or not any("power: window closed" in line for line in lines):
            raise Failure(f"trace of {test} did not reach the end of its window, see {log}")
        traces[test] = (need(saif), start, start + length)
        say(f"run {test} traced from {start} to {start + length} ns")
    return traces, length


# Activity files

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scopes):
    """Net states of the chosen scopes, each as (T1, TC), with the file's time unit"""
    nets = {scope: {} for scope in scopes}
    stack = []
    in_net = False
    unit = None
    net_pattern = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                unit = text
            elif text.startswith("(INSTANCE "):
                stack.append(unescape(text.split(None, 1)[1]))
            elif text == "(NET":
                in_net = True
            elif text == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
            elif in_net:
                scope = "/".join(stack)
                if scope in nets:
                    match = net_pattern.match(text)
                    if not match:
                        raise Failure(f"{path}: cannot read the line {text[:80]!r}")
                    nets[scope][unescape(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if unit != "(TIMESCALE 1ps)":
        raise Failure(f"{path}: time unit {unit}, expected 1ps")
    for scope, found in nets.items():
        if not found:
            raise Failure(f"{path}: no nets in scope {scope}")
    return nets


def write_activity(path, scope, cells, ports, nets, duration_ps):
    """SAIF for read_saif: every cell pin takes the state of its net over the window"""
    missing = set()
    annotated = 0
    with gzip.open(path, "wt") as stream:
        stream.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n"
                     f"(TIMESCALE 1ps)\n(DURATION {duration_ps})\n")
        parts = scope.split("/")
        for part in parts:
            stream.write(f"(INSTANCE {part}\n")
        stream.write("(NET\n")
        for port in ports:
            if port in nets:
                high, toggles = nets[port]
                stream.write(f"({odb_name(port)} (T1 {high}) (TC {toggles}))\n")
        stream.write(")\n")
        for master, instance, pins in cells:
            entries = []
            for pin, net in pins.items():
                if net in nets:
                    high, toggles = nets[net]
                    entries.append(f"({odb_name(pin)} (T1 {high}) (TC {toggles}))")
                elif not re.match(r"\d+'[bh]", net):
                    missing.add(net)
            if entries:
                annotated += len(entries)
                stream.write(f"(INSTANCE {odb_name(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
        stream.write(")\n" * len(parts) + ")\n")
    return annotated, missing


def netlist_ports(path):
    with open(path) as stream:
        text = stream.read()
    ports = []
    for width, name in re.findall(r"^\s*(?:input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", text, re.M):
        name = verilog_name(name)
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            ports.append(name)
    return ports


# Power per level

def level_power(design, database, sdc, spef, jobs, work):
    job_file = os.path.join(work, f"{design}_jobs.txt")
    with open(job_file, "w") as stream:
        for test, scope, path in jobs:
            stream.write(f"{test} {scope} {path}\n")
    lines = openroad("scripts/power_share.tcl", os.path.join(work, f"{design}_sta.log"),
                     {"POWER_DESIGN": design, "POWER_DB": database, "POWER_SDC": sdc, "POWER_SPEF": spef or "",
                      "POWER_JOBS": job_file})
    if "power_share: done" not in lines:
        raise Failure(f"the power session of {design} did not finish, see {work}/{design}_sta.log")
    pin_count = None
    ideal = any("no clock tree" in line for line in lines)
    results = {}
    annotated = {}
    for line in lines:
        match = re.match(r"power_share: \S+ (\d+) leaf pins", line)
        if match:
            pin_count = int(match.group(1))
        match = re.match(r"power_share: job (\S+) (\S+) annotated (\d+)", line)
        if match:
            annotated[(match.group(1), match.group(2))] = int(match.group(3))
        match = re.match(r"power_share: json (\S+) (\S+) (.*)$", line)
        if match:
            report = json.loads(match.group(3))
            results[(match.group(1), match.group(2))] = report
        if line.startswith("power_share: no Liberty"):
            raise Failure(line.split(": ", 1)[1] + f", see {work}/{design}_sta.log")
        if line.startswith("power_share:") and ("parasitics" in line or "no clock tree" in line):
            say(line.split(": ", 1)[1])
    if pin_count is None or len(results) != len(jobs):
        raise Failure(f"the power session of {design} reported {len(results)} of {len(jobs)} jobs")
    return results, annotated, pin_count, ideal


def group_watts(report, group):
    for key, value in report.items():
        if key.lower() == group:
            return float(value["total"])
    raise Failure(f"no {group} group in the power report: {sorted(report)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-db", default="build/traversal_partition/9_final.odb")
    parser.add_argument("--top-db", default="build/bunting_rtu/9_final.odb")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--activity", help="read the activity files of an earlier run from this folder")
    parser.add_argument("--period-ns", default="1.06667")
    parser.add_argument("--jobs", type=int, default=1, help="threads of the simulation build")
    options = parser.parse_args()
    os.chdir(ROOT)

    work = options.out
    os.makedirs(work, exist_ok=True)
    levels = {
        "traversal_partition": {"db": options.partition_db, "sdc": "flow/traversal_partition/func.sdc"},
        "bunting_rtu": {"db": options.top_db, "sdc": "flow/bunting_rtu/func.sdc"},
    }

    # Copy each database, so that a flow run beside this one cannot change it between the steps
    os.makedirs(os.path.join(work, "db"), exist_ok=True)
    for design, level in levels.items():
        level["source"] = need(level["db"])
        level["db"] = os.path.join(work, "db", f"{design}.odb")
        if not os.path.exists(level["db"]) or os.path.getmtime(level["db"]) != os.path.getmtime(level["source"]):
            shutil.copy2(level["source"], level["db"])
        say(f"{design}: {level['source']} copied to {level['db']}")

    # Write each level's netlist and name its stage
    for design, level in levels.items():
        level["netlist"] = os.path.join(work, "netlist", f"{design}.v")
        os.makedirs(os.path.dirname(level["netlist"]), exist_ok=True)
        level["stage"] = write_netlist(level["db"], level["netlist"], os.path.join(work, "netlist", f"{design}.log"))
        spef = os.path.splitext(level["source"])[0] + ".spef"
        level["spef"] = None
        if level["stage"] == "routed":
            if not newer(spef, [level["source"]]):
                raise Failure(f"{level['source']} is routed but {spef} is missing or older")
            level["spef"] = os.path.join(work, "db", f"{design}.spef")
            shutil.copy2(spef, level["spef"])
        need(level["sdc"])
        say(f"{design}: {level['stage']} database {level['source']}, "
            f"{'parasitics from ' + level['spef'] if level['spef'] else 'placement-estimated parasitics'}")

    # Simulate the bench on both netlists and trace the three runs
    activity_dir = options.activity or os.path.join(work, "activity")
    if options.activity:
        say(f"activity files from {activity_dir}, no simulation")
        manifest = json.load(open(need(os.path.join(activity_dir, "windows.json"))))
    else:
        models = cell_models(os.path.join(work, "models"))
        netlists = [levels["traversal_partition"]["netlist"], levels["bunting_rtu"]["netlist"]]
        binary = build_simulation(os.path.join(work, "sim"), netlists, models, options.jobs)
        traces, length = simulate(binary, os.path.join(work, "sim"), options.period_ns)

        # Turn the traced nets into pin activity for each level and instance
        os.makedirs(activity_dir, exist_ok=True)
        cells = {design: parse_netlist(level["netlist"]) for design, level in levels.items()}
        for design, level in levels.items():
            with open(need(level["netlist"] + ".names")) as stream:
                names = set(line.rstrip("\n") for line in stream)
            unknown = [instance for master, instance, pins in cells[design] if odb_name(instance) not in names]
            if unknown:
                raise Failure(f"{len(unknown)} instances of {level['netlist']} have no match in {level['db']}, "
                              f"for example {unknown[:3]}")
        ports = {design: netlist_ports(level["netlist"]) for design, level in levels.items()}
        manifest = {"length_ns": length, "runs": {}}
        scopes = [TOP_SCOPE] + [f"{TOP_SCOPE}/{name}" for name in PARTITIONS]
        for test, (saif, start, end) in traces.items():
            nets = read_saif(saif, scopes)
            files = {}
            for scope in scopes:
                design = "bunting_rtu" if scope == TOP_SCOPE else "traversal_partition"
                name = scope.split("/")[-1]
                path = os.path.join(activity_dir, f"{test}_{name}.saif.gz")
                annotated, missing = write_activity(path, scope, cells[design], ports[design], nets[scope],
                                                    (end - start) * 1000)
                if missing:
                    say(f"{test} {name}: {len(missing)} nets not traced, for example {sorted(missing)[:3]}")
                files[scope] = path
            manifest["runs"][test] = {"start_ns": start, "end_ns": end, "files": files}
            say(f"{test}: activity files written for {len(files)} scopes")
        with open(os.path.join(activity_dir, "windows.json"), "w") as stream:
            json.dump(manifest, stream, indent=1)

    # Report standard-cell power of each level for every run and instance
    power = {}
    for design, level in levels.items():
        jobs = []
        for test in RUNS:
            for scope, path in manifest["runs"][test]["files"].items():
                if (scope == TOP_SCOPE) == (design == "bunting_rtu"):
                    jobs.append((test, scope, need(path)))
        results, annotated, pin_count, level["ideal_clocks"] = level_power(design, level["db"], level["sdc"],
                                                                           level["spef"], jobs, work)
        for (test, scope), report in results.items():
            total = group_watts(report, "total")
            macro = group_watts(report, "macro")
            pad = group_watts(report, "pad")
            share = 100.0 * annotated[(test, scope)] / pin_count
            if share < ANNOTATED_MIN_PCT:
                raise Failure(f"{test} {scope}: {share:.1f}% of {pin_count} pins annotated, "
                              f"below {ANNOTATED_MIN_PCT:.0f}%")
            power[(test, scope)] = (total - macro - pad) * 1e3
            say(f"{test:8s} {scope.split('/')[-1]:14s} standard cells {power[(test, scope)]:8.3f} mW, "
                f"macros {macro * 1e3:7.3f} mW left out, {share:.1f}% of pins annotated")

    # Sum the top and its six partitions for each run
    totals = {}
    for test in RUNS:
        totals[test] = sum(value for (name, scope), value in power.items() if name == test)
    window = manifest["length_ns"]
    say(f"window of {window} ns from each run's own start (workload {manifest['runs']['workload']['start_ns']}, "
        f"idle {manifest['runs']['idle']['start_ns']}, partial {manifest['runs']['partial']['start_ns']} ns)")
    for design, level in levels.items():
        notes = []
        if not level["spef"]:
            notes.append("parasitics estimated from placement")
        if level["ideal_clocks"]:
            notes.append("ideal clocks without the tree's power")
        say(f"{design}: {level['stage']} netlist of {level['source']}"
            + (f", {', '.join(notes)}, so its figures are estimates" if notes else ""))
    say("method: Verilator run of the testbench on both netlists with zero-delay cells, SAIF of every net in the "
        "window, read_saif on each level at TT 0.7 V 25 C, SRAM and partition macros left out")
    idle_share = 100.0 * totals["idle"] / totals["workload"]
    partial_share = 100.0 * totals["partial"] / totals["workload"]
    say(f"full load {totals['workload']:.3f} mW, idle {totals['idle']:.3f} mW, partial {totals['partial']:.3f} mW")
    verdicts = []
    for label, share, limit in (("idle", idle_share, IDLE_LIMIT_PCT), ("partial", partial_share, PARTIAL_LIMIT_PCT)):
        verdict = "PASS" if share <= limit else "FAIL"
        verdicts.append(verdict)
        say(f"{verdict} {label} power {share:.1f}% of full load, limit {limit:.0f}%")
    summary = {"window_ns": window, "totals_mw": totals, "idle_pct": idle_share, "partial_pct": partial_share,
               "levels": {design: {"db": level["db"], "source": level["source"], "stage": level["stage"],
                                   "spef": level["spef"], "ideal_clocks": level["ideal_clocks"]}
                          for design, level in levels.items()},
               "instances_mw": {f"{test} {scope}": value for (test, scope), value in power.items()}}
    with open(os.path.join(work, "power_share.json"), "w") as stream:
        json.dump(summary, stream, indent=1)
    return 0 if all(verdict == "PASS" for verdict in verdicts) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
