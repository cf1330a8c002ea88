#!/usr/bin/env python3
"""Collects the views, constraints and reports of both levels for chip integration."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import check_ir_sum

LEVELS = ("rxb_demod", "rxb_top")
VARIANTS = ("func", "shift")
MODES = ("func", "shift", "capture", "bist")
CORNERS = ("slow", "typ", "fast")
TIMING_CORNERS = ("slow", "fast")
SDC_SESSIONS = 4
ROOT = Path(__file__).resolve().parent.parent


def digest(path, kind):
    value = hashlib.new(kind)
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


class Package:
    def __init__(self, folder):
        self.folder = folder
        self.missing = []
        self.sources = {}
        self.judged = {}
        self.sdc_jobs = []

    def load_report(self, path):
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, json.JSONDecodeError) as error:
            self.missing.append(f"{path}: {error}")
            return None
        for name, value in report.get("inputs", {}).items():
            self.judged.setdefault(name, (value, report.get("name", str(path))))
        return report

    def copy(self, source, target):
        if not source.is_file():
            self.missing.append(f"{source} for {target}")
            return
        name = os.path.relpath(source, ROOT)
        if name in self.judged:
            value, run = self.judged[name]
            if digest(source, "sha256") != value:
                self.missing.append(f"{source} differs from the file that signoff run {run} judged")
                return
        destination = self.folder / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        self.sources[target] = name

    def write(self, target, lines, sources):
        destination = self.folder / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        destination.write_text("\n".join(lines) + "\n")
        self.sources[target] = ", ".join(sources)

    def simulation(self, log, target, netlists, verdicts):
        """A simulation log, which must be newer than every netlist it ran on."""
        if not log.is_file():
            self.missing.append(f"{log} for {target}")
            return None
        stale = [str(netlist) for netlist in netlists if netlist.is_file() and netlist.stat().st_mtime > log.stat().st_mtime]
        if stale:
            self.missing.append(f"{log} is older than {', '.join(stale)}")
            return None
        self.copy(log, target)
        found = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip() in verdicts]
        return found[-1] if found else "no verdict"


def corner_name(folder, short):
    """Full corner name (slow_1p08V_125C) from the signoff run's parasitics."""
    names = sorted(path.stem for path in folder.glob(f"{short}_*.spef"))
    return names[0] if len(names) == 1 else None


def collect_level(package, level, flow, signoff):
    reports = {variant: package.load_report(signoff / f"{level}-{variant}" / "report.json") for variant in VARIANTS}
    views = flow / level / "views"
    run = signoff / f"{level}-func"

    # Layout, abstract and netlist
    package.copy(flow / level / "6_final.gds", f"{level}/{level}.gds")
    package.copy(views / f"{level}.lef", f"{level}/{level}.lef")
    package.copy(flow / level / "6_final.v", f"{level}/{level}.v")
    for corner in CORNERS:
        package.copy(views / f"{level}_{corner}.lib", f"{level}/lib/{level}_{corner}.lib")

    # Parasitics as signoff extracted them
    corners = {}
    for corner in CORNERS:
        corners[corner] = corner_name(run / "parasitics", corner)
        if corners[corner] is None:
            package.missing.append(f"{run}/parasitics: no single {corner} SPEF")
            continue
        package.copy(run / "parasitics" / f"{corners[corner]}.spef", f"{level}/spef/{level}_{corners[corner]}.spef")

    # Constraints as written, kept for the reasons in their comments
    config = ROOT / "signoff" / f"{level}.toml"
    with open(config, "rb") as handle:
        modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(handle).get("mode", [])}
    for name in sorted({name for files in modes.values() for name in files}):
        package.copy(ROOT / name, f"{level}/constraints/{Path(name).name}")

    # Standalone SDC of each mode, queued for the sessions in main
    # The constraint files source the signoff tool's helper to find the port
    # budgets' reference pin, which a chip team does not have, so each mode is
    # read on the database that signoff judged and written out again.
    database = flow / level / "6_final.odb"
    name = os.path.relpath(database, ROOT)
    if not database.is_file():
        package.missing.append(f"{database} for the SDC")
    elif name in package.judged and digest(database, "sha256") != package.judged[name][0]:
        package.missing.append(f"{database} differs from the database that signoff run {package.judged[name][1]} judged")
    else:
        for corner in TIMING_CORNERS:
            spef = flow / level / f"6_final_{corner}.spef"
            if not spef.is_file() or spef.stat().st_mtime < database.stat().st_mtime:
                package.missing.append(f"{spef} is missing or older than {database}")
                break
        else:
            for mode in MODES:
                if mode not in modes:
                    package.missing.append(f"{config}: no mode {mode}")
                    continue
                package.sdc_jobs.append((level, mode, database, modes[mode]))

    # Setup and hold with the worst paths
    report = reports["func"]
    if report is not None:
        figures = report.get("figures", {})
        lines = [f"{level}, signoff run {report.get('name')}, slack in ns", f"{'mode':<8} {'corner':<16} {'setup':>9} {'hold':>9}"]
        for mode in MODES:
            for corner in TIMING_CORNERS:
                if corners[corner] is None:
                    continue
                folder = run / "timing" / mode / corners[corner]
                for check in ("setup", "hold"):
                    package.copy(folder / f"{check}.rpt", f"{level}/timing/{mode}_{corners[corner]}_{check}.rpt")
                slack = [figures.get(f"{check}_slack_{mode}_{corners[corner]}_ns") for check in ("setup", "hold")]
                if None in slack:
                    package.missing.append(f"{run}/report.json: no setup or hold slack of {mode} at {corners[corner]}")
                    continue
                lines.append(f"{mode:<8} {corners[corner]:<16} {slack[0]:>9.4f} {slack[1]:>9.4f}")
        package.write(f"{level}/timing/slack.txt", lines, [f"{run}/report.json"])

    # Static IR drop per rail and workload
    lines = []
    for variant in VARIANTS:
        report = reports[variant]
        if report is None:
            continue
        path = signoff / f"{level}-{variant}" / "report.json"
        try:
            check_ir_sum.read_drops(path)
        except SystemExit as error:
            package.missing.append(str(error))
            continue
        power = report.get("figures", {}).get("power_mw")
        lines.append(f"{variant} workload, {power:.1f} mW" if power is not None else f"{variant} workload")
        lines += [f"  {item['name']}: {item['text']}" for item in report["checks"]["ir"]["items"]]
    package.write(f"{level}/ir_drop.txt", lines, [f"{signoff}/{level}-{variant}/report.json" for variant in VARIANTS])

    # What signoff left open
    lines = []
    for variant in VARIANTS:
        report = reports[variant]
        if report is None:
            continue
        lines.append(f"{report.get('name')}: SIGNOFF {report.get('verdict')}")
        for check, result in report.get("checks", {}).items():
            if result.get("status") in ("pass", "n/a"):
                continue
            lines.append(f"  {check}: {result.get('status')}")
            lines += [f"    {item['name']}: {item.get('text', '')}" for item in result.get("items", [])
                      if item.get("status") not in ("pass", "n/a")]
    package.write(f"{level}/signoff.txt", lines, [f"{signoff}/{level}-{variant}/report.json" for variant in VARIANTS])
    return [report.get("verdict") if report else "missing" for report in reports.values()]


def sdc_problem(path):
    """Why a written SDC is unusable, or None."""
    if not path.is_file():
        return "was not written"
    commands = {line.split()[0] for line in path.read_text().splitlines() if line.strip() and line[0] not in "# "}
    if "create_clock" not in commands:
        return "has no clock"
    if not commands & {"set_input_delay", "set_output_delay"}:
        return "has no port delay"
    return None


def write_sdc(package, job):
    level, mode, database, files = job
    target = f"{level}/sdc/{level}_{mode}.sdc"
    output = package.folder / target
    output.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, LEVEL=level, DATABASE=str(database), SDC_FILES=" ".join(files), OUTPUT=str(output))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "flow/sta/write_sdc.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
    except OSError as error:
        return f"{target}: openroad did not start ({error})"
    if result.returncode != 0:
        log = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        return f"{target}: openroad stopped with exit code {result.returncode}: {' | '.join(log[-3:])}"
    problem = sdc_problem(output)
    if problem:
        return f"{target} {problem}"
    package.sources[target] = f"{database} with {', '.join(files)}"
    return None


def write_sdcs(package):
    """One session a level and mode, one thread each, the largest databases first."""
    jobs = sorted(package.sdc_jobs, key=lambda job: -job[2].stat().st_size)
    with ThreadPoolExecutor(max_workers=SDC_SESSIONS) as pool:
        problems = list(pool.map(lambda job: write_sdc(package, job), jobs))
    package.missing += [problem for problem in problems if problem]
    return len(jobs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--scan", default="build/scan/shift")
    parser.add_argument("--bist", default="build/bist/netlist")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    out = Path(arguments.out)
    partial = out.with_name(out.name + ".partial")
    shutil.rmtree(partial, ignore_errors=True)
    package = Package(partial)
    flow, signoff = Path(arguments.flow), Path(arguments.signoff)

    verdicts = {level: collect_level(package, level, flow, signoff) for level in LEVELS}

    # Partition and top drops added
    reports = [signoff / f"{level}-{variant}" / "report.json" for level in LEVELS for variant in VARIANTS]
    try:
        lines, _ = check_ir_sum.table(check_ir_sum.collect(reports))
        package.write("ir_sum.txt", lines, [str(path) for path in reports])
    except SystemExit as error:
        package.missing.append(str(error))
        lines = ["IR SUM missing"]
    ir_sum = lines[-1]

    # Scan shift flush and memory BIST on the final netlists
    netlists = [flow / level / "6_final.v" for level in LEVELS]
    shift = {}
    for level in LEVELS:
        shift[level] = package.simulation(Path(arguments.scan) / level / "final" / "shift.log",
                                          f"{level}/sim/shift_final.log",
                                          netlists[:LEVELS.index(level) + 1], {"SHIFT PASS", "SHIFT FAIL"})
    bist_logs = sorted(path for path in Path(arguments.bist).glob("*.log") if path.name != "build.log")
    if not any(path.name == "clean.log" for path in bist_logs):
        package.missing.append(f"{arguments.bist}/clean.log")
    bist = {path.stem: package.simulation(path, f"bist/{path.name}", netlists, {"BIST PASS", "BIST FAULT DETECTED", "BIST FAIL"})
            for path in bist_logs}

    # Standalone SDC
    start = time.monotonic()
    sessions = write_sdcs(package)
    print(f"standalone SDC: {sessions} sessions in {time.monotonic() - start:.0f} s")

    if package.missing:
        print("HANDOFF FAIL, missing or out of date:")
        print("\n".join(f"  {entry}" for entry in package.missing))
        shutil.rmtree(partial, ignore_errors=True)
        return 1

    package.write("SOURCES", [f"{target}  {source}" for target, source in sorted(package.sources.items())], [])
    files = sorted(path for path in partial.rglob("*") if path.is_file())
    manifest = [f"{digest(path, 'sha1')}  {path.relative_to(partial)}" for path in files]
    (partial / "MANIFEST").write_text("\n".join(manifest) + "\n")
    shutil.rmtree(out, ignore_errors=True)
    partial.rename(out)

    for level in LEVELS:
        print(f"{level}: signoff {' and '.join(verdicts[level])} (func and shift), shift flush {shift[level]}")
    print(f"memory BIST: {', '.join(f'{name} {verdict}' for name, verdict in bist.items())}")
    print(ir_sum)
    print(f"HANDOFF DONE: {len(files) + 1} files in {out}, listed in {out}/MANIFEST")
    return 0


if __name__ == "__main__":
    sys.exit(main())
