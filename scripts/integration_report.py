#!/usr/bin/env python3
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REVISIONS = ("A", "B")
CORNERS = ("SS", "TT", "FF")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def fail(message):
    print(f"integration-report: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        fail(f"{name} is not set")
    return value


RUN = setting("RUN")
OUT = setting("OUT", "doc/integration_figures.rst")
WORK = setting("WORK", "build/integration")
THREADS = setting("THREADS", "1")
JOBS = int(setting("JOBS", "2"))
RESULTS = {revision: setting(f"RESULTS_{revision}", f"build/flow/{revision}/results/asap7/mau/base") for revision in REVISIONS}
REPORTS = {"A": setting("REPORT_A", "build/signoff/mau-A/report.json"),
           "B": setting("REPORT_B", "build/signoff/mau-B/report.json")}
LIMITS = {"A": "signoff/mau.limits.toml", "B": "signoff/mau_b.limits.toml"}
SRAM_CELLS = ("fakeram_256x64", "fakeram7_64x256")


def final(revision, suffix):
    return os.path.join(RESULTS[revision], f"6_final.{suffix}")


def openroad(script, env, log):
    command = ["openroad", "-no_init", "-no_splash", "-threads", THREADS, "-exit", script]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **env}, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log) as handle:
        return result.returncode, handle.read()


def flow_setting(revision, name):
    output = subprocess.run(["make", "--no-print-directory", "-C", FLOW_HOME, f"DESIGN_CONFIG={ROOT}/flow/config.mk",
                             f"MAU_REVISION={revision}", f"print-{name}"], capture_output=True, text=True).stdout
    found = re.search(rf"^{name}: *(.*)$", output, re.M)
    if not found:
        fail(f"the flow's {name} could not be read for revision {revision}")
    return [float(value) for value in found.group(1).split()]


# sessions

def timing_session(revision, corner):
    out = os.path.join(WORK, revision, corner)
    os.makedirs(out, exist_ok=True)
    status, log = openroad("scripts/integration_timing.tcl",
                           {"ODB": final(revision, "odb"), "SPEF": final(revision, "spef"), "CORNER": corner, "OUT": out},
                           os.path.join(WORK, f"timing_{revision}_{corner}.log"))
    if status != 0 or f"integration timing: {corner} done" not in log:
        tail = "\n".join(log.strip().splitlines()[-5:])
        fail(f"the {corner} session of revision {revision} did not run through:\n{tail}")
    return out


def pin_session():
    status, log = openroad("scripts/pin_compare.tcl", {"ODB_A": final("A", "odb"), "ODB_B": final("B", "odb")},
                           os.path.join(WORK, "pin_compare.log"))
    rows = re.findall(r"^(north|south|west|east)\s+(\d+)\s+(\d+)\s+(\d+)\s+(.*)$", log, re.M)
    verdict = re.findall(r"^pin_compare: (PASS|FAIL.*)$", log, re.M)
    if len(rows) != 4 or not verdict:
        fail(f"the pin comparison did not run through (see {WORK}/pin_compare.log)")
    differences = re.findall(r"^difference: (.*)$", log, re.M)
    return rows, verdict[0], differences


def vt_session(revision):
    status, log = openroad("scripts/vt_share.tcl", {"ODB": final(revision, "odb")},
                           os.path.join(WORK, f"vt_share_{revision}.log"))
    verdict = re.findall(r"^vt_share: (PASS.*|FAIL.*)$", log, re.M)
    counts = dict((flavor, int(count)) for flavor, count in re.findall(r"^(SLVT|LVT|RVT)\s+(\d+)", log, re.M))
    if not verdict or len(counts) != 3:
        fail(f"the Vt share script did not run through on revision {revision} (see {WORK}/vt_share_{revision}.log)")
    return verdict[0], counts


# paths

def load_checks(path):
    with open(path) as handle:
        text = handle.read().strip()
    if not text:
        return []
    return json.loads(text)["checks"]


def ps(seconds):
    return seconds * 1e12


def path_figures(check):
    source = check["source_path"]
    launch_clock = check.get("source_clock_path", [])
    capture_clock = check.get("target_clock_path", [])
    launch = launch_clock[-1]["arrival"] if launch_clock else source[0]["arrival"]
    cells = wires = sram = 0.0
    levels = 0
    length = 0.0
    for before, after in zip(source, source[1:]):
        step = ps(after["arrival"] - before["arrival"])
        if after["instance"] and after["instance"] == before["instance"]:
            if after["cell"] in SRAM_CELLS:
                sram += step
            else:
                cells += step
                levels += 1
        else:
            wires += step
            length += abs(after["x"] - before["x"]) * 1e6 + abs(after["y"] - before["y"]) * 1e6
    # A register's clock to output is the arc from its clock pin to the path's first pin.
    first = source[0]
    if launch_clock and first["instance"] == launch_clock[-1]["instance"]:
        step = ps(first["arrival"] - launch)
        if first["cell"] in SRAM_CELLS:
            sram += step
        else:
            cells += step
            levels += 1
    skew = None
    if launch_clock and capture_clock and "/" in check["endpoint"]:
        skew = ps(capture_clock[-1]["arrival"] - launch_clock[-1]["arrival"])
    touches_sram = any(point["cell"] in SRAM_CELLS for point in source + capture_clock[-1:])
    return {
        "start": check["startpoint"], "end": check["endpoint"], "slack": ps(check["slack"]),
        "data": ps(check["data_arrival_time"] - launch), "cells": cells, "levels": levels, "wires": wires,
        "sram": sram, "length": length, "skew": skew, "margin": ps(check.get("margin", 0.0)),
        "type": check["type"], "estimate": touches_sram,
    }


def setup_limit(path):
    parts = [(path["sram"], f"{path['sram']:.0f} ps SRAM read"),
             (path["cells"], f"{path['cells']:.0f} ps in {path['levels']} cells"),
             (path["wires"], f"{path['wires']:.0f} ps of wire over {path['length']:.0f} um")]
    words = [text for value, text in sorted(parts, key=lambda part: -part[0]) if value > 0]
    text = ", ".join(words[:2])
    if path["skew"] is not None and path["skew"] < -10:
        text += f", capture clock {-path['skew']:.0f} ps early"
    if path["type"] == "path_delay":
        text += ", against a 1 ns bound"
    return text


def hold_limit(path):
    text = f"{path['data']:.0f} ps of data in {path['levels']} cells against hold time {path['margin']:.0f} ps"
    if path["skew"] is not None and path["skew"] > 0:
        text += f" and capture clock {path['skew']:.0f} ps late"
    return text


def skew_text(path):
    return "port" if path["skew"] is None else f"{path['skew']:+.0f}"


def worst(checks, count):
    figures = [path_figures(check) for check in checks]
    figures.sort(key=lambda path: path["slack"])
    return figures[:count]


# sign-off report

def signoff_report(revision):
    path = REPORTS[revision]
    if not os.path.exists(path):
        return None, f"{path} does not exist"
    with open(path) as handle:
        report = json.load(handle)
    key = f"build/flow/{revision}/results/asap7/mau/base/6_final.odb"
    recorded = report.get("inputs", {}).get(key)
    with open(final(revision, "odb"), "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    if recorded != digest:
        return report, f"{path} judged another database than {final(revision, 'odb')}"
    missing = [check for check in ("power", "ir") if check in report.get("not_run", [])]
    if missing:
        return report, f"{path} is a partial run ({report.get('verdict')}) that left out {' and '.join(missing)}"
    for figure in ("power_mw", "ir_drop_pct"):
        if figure not in report.get("figures", {}):
            return report, f"{path} holds no {figure}"
    return report, ""


# document

def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) != "" else "\\ "))
    lines.append("")
    return lines


def heading(text):
    return [text, "~" * len(text), ""]


def literal(name):
    return f"``{name}``"


def budgets(revision):
    with open(os.path.join(ROOT, LIMITS[revision]), "rb") as handle:
        limits = tomllib.load(handle)
    clocks = {}
    for entry in limits["timing"]["clock"]:
        if "func" in entry.get("modes", ["func"]):
            for name in entry["name"]:
                clocks[name] = (entry["period_ns"] * 1000, entry["uncertainty_ns"][1] * 1000)
    ports = {}
    for entry in limits["timing"]["port"]:
        if "func" not in entry.get("modes", ["func"]):
            continue
        for key in ("input_ns", "output_ns"):
            if key in entry:
                for name in entry["name"]:
                    ports[name] = entry[key][1] * 1000
    return clocks, ports


PORT_GROUPS = (
    ("hv_in", "in", "hv_in_valid", "clk"),
    ("hv_out_ready", "in", "hv_out_ready", "clk"),
    ("rp_request", "in", "rp_req", "rp_clk"),
    ("rst_n", "in", None, "clk"),
    ("rp_rst_n", "in", None, "clk"),
    ("hv_in_ready", "out", "hv_in_ready", "clk"),
    ("hv_out", "out", "hv_out_valid", "clk"),
    ("counters", "out", "cnt0_*", "clk"),
    ("rp_response", "out", "rp_ack", "rp_clk"),
)


def main():
    for revision in REVISIONS:
        for suffix in ("odb", "spef"):
            if not os.path.exists(final(revision, suffix)):
                fail(f"{final(revision, suffix)} missing")
    os.makedirs(WORK, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        sessions = {(revision, corner): pool.submit(timing_session, revision, corner)
                    for revision in REVISIONS for corner in CORNERS}
        pins = pool.submit(pin_session)
        vt = {revision: pool.submit(vt_session, revision) for revision in REVISIONS}
        folders = {key: future.result() for key, future in sessions.items()}
        pin_rows, pin_verdict, pin_differences = pins.result()
        vt = {revision: future.result() for revision, future in vt.items()}

    lines = [
        f"Generated by ``scripts/integration_report.py`` (``make integration-report``) for runs {RUN}, from "
        + " and ".join(literal(final(revision, "odb")) for revision in REVISIONS)
        + " with their final SPEF, and from sign-off's "
        + " and ".join(literal(REPORTS[revision]) for revision in REVISIONS) + ".",
        "",
    ]
    problems = []

    # outline and pins
    layout = {}
    for revision in REVISIONS:
        entries = {"pins": {}, "cells": {}}
        with open(os.path.join(folders[(revision, "SS")], "layout.tsv")) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] in ("die", "core"):
                    entries[fields[0]] = [float(value) for value in fields[1:]]
                elif fields[0] == "pin":
                    entries["pins"][fields[1]] = (fields[2], *[float(value) for value in fields[3:]])
                elif fields[0] == "cells":
                    entries["cells"][fields[1]] = (int(fields[2]), float(fields[3]))
        layout[revision] = entries

    lines += heading("Outline and pins")
    rows = []
    notes = []
    for revision in REVISIONS:
        entries = layout[revision]
        die = entries["die"]
        core = entries["core"]
        planned = flow_setting(revision, "DIE_AREA")
        edges = {"north": [], "south": [], "west": [], "east": []}
        for name, (layer, x0, y0, x1, y1) in entries["pins"].items():
            edge = "west" if x0 == die[0] else "east" if x1 == die[2] else "south" if y0 == die[1] else "north"
            edges[edge].append(layer)
        counts = ", ".join(f"{len(layers)} {edge} on {'/'.join(sorted(set(layers)))}" for edge, layers in edges.items())
        rows.append([revision, f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}", f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f}",
                     f"{planned[2] - planned[0]:.3f} x {planned[3] - planned[1]:.3f}", counts])
        if [round(value, 3) for value in die] != [round(value, 3) for value in planned]:
            notes.append(f"Revision {revision}'s database measures {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um against "
                         f"{planned[2] - planned[0]:.3f} x {planned[3] - planned[1]:.3f} um in the flow's settings, so its west "
                         "and east pins and its bumps do not stand where these notes place them.")
            problems.append(f"revision {revision}'s outline differs from the flow's settings")
    lines += table(["revision", "die (um)", "core (um)", "die of the flow's settings (um)", "signal pins"], rows, [8, 16, 16, 16, 44])
    lines += [" ".join(notes), ""] if notes else []

    rows = []
    for revision in REVISIONS:
        pins = layout[revision]["pins"]
        centre = {name: ((x0 + x1) / 2, (y0 + y1) / 2) for name, (layer, x0, y0, x1, y1) in pins.items()}
        columns = [sum(centre[f"hv_in_data[{16 * container + bit}]"][0] for bit in range(16)) / 16 for container in range(32)]
        pitch = (columns[-1] - columns[0]) / 31
        pairs = [(f"hv_in_data[{bit}]", f"hv_out_data[{bit}]") for bit in range(512)]
        pairs += [("hv_in_valid", "hv_out_valid"), ("hv_in_ready", "hv_out_ready")]
        abutting = sum(1 for south, north in pairs if abs(centre[south][0] - centre[north][0]) < 0.0005)
        west = [centre[name][1] for name, (layer, x0, *rest) in pins.items() if x0 == layout[revision]["die"][0]]
        east = [centre[name][1] for name, (layer, x0, y0, x1, y1) in pins.items() if x1 == layout[revision]["die"][2]]
        rows.append([revision, f"{centre['hv_in_data[0]'][0]:.3f} to {centre['hv_in_data[511]'][0]:.3f}", f"{pitch:.4f}",
                     f"{centre['hv_in_valid'][0]:.3f}, {centre['hv_in_ready'][0]:.3f}",
                     f"{abutting} of {len(pairs)}", f"{centre['clk'][1]:.3f}",
                     f"{min(west):.3f} to {max(west):.3f}", f"{min(east):.3f} to {max(east):.3f}"])
    lines += table(["revision", "x of hv_in_data[0] to [511] (um)", "column pitch (um)", "x of valid, ready (um)",
                    "north pins at the x of their south pin", "y of clk (um)", "y of west pins (um)", "y of east pins (um)"],
                   rows, [8, 16, 10, 14, 12, 10, 14, 14])

    lines += [f"The pin comparison (``scripts/pin_compare.tcl`` on the two final databases) gives the following, "
              f"with the verdict ``pin_compare: {pin_verdict}``.", ""]
    lines += table(["edge", "pins", "unchanged", "changed", "compared"], [list(row) for row in pin_rows], [10, 10, 12, 12, 56])
    if pin_differences:
        lines += ["Its first differences:", ""] + [f"* {difference}" for difference in pin_differences[:5]] + [""]
        problems.append("the pin comparison fails")

    # clocks
    lines += heading("Clock insertion delay")
    rows = []
    for revision in REVISIONS:
        for corner in CORNERS:
            found = {}
            with open(os.path.join(folders[(revision, corner)], "clocks.tsv")) as handle:
                for line in handle:
                    clock, group, count, low, mean, high = line.rstrip("\n").split("\t")
                    found[(clock, group)] = (int(count), float(low), float(mean), float(high))
            for clock in ("clk", "rp_clk"):
                count, low, mean, high = found[(clock, "registers")]
                sram = found.get((clock, "sram"))
                sram_text = f"{sram[2]:.1f} ({sram[1]:.1f} to {sram[3]:.1f})" if sram else "none"
                rows.append([revision, corner, literal(clock), count, f"{mean:.1f}", f"{low:.1f} to {high:.1f}",
                             f"{high - low:.1f}", sram_text, f"{found[(clock, 'budget_mean')][2]:.1f}"])
    lines += table(["revision", "corner", "clock", "registers", "mean (ps)", "range (ps)", "spread (ps)",
                    "SRAM clock pins, mean and range (ps)", "mean taken by the port budgets (ps)"],
                   rows, [8, 7, 9, 9, 9, 14, 9, 20, 15])

    # power and drop
    # The supply voltage follows from the drop in mV and in percent, and the bumps of each
    # net from the header of the revision's power sources.
    lines += heading("Power and static drop")
    rows = []
    verdict_rows = []
    notes = []
    for revision in REVISIONS:
        report, reason = signoff_report(revision)
        if reason:
            problems.append(f"revision {revision}: {reason}")
            rows.append([revision, f"not available: {reason}", "", "", "", "", ""])
        else:
            figures = report["figures"]
            volts = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
            with open(os.path.join(ROOT, f"signoff/power_{revision}.toml")) as handle:
                bumps = re.search(r"^# VDD: (\d+) bumps", handle.read(), re.M)
            if not bumps:
                fail(f"signoff/power_{revision}.toml names no VDD bumps")
            current = figures["power_mw"] / volts
            drops = [item for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/")]
            if not drops:
                problems.append(f"revision {revision}: {REPORTS[revision]} gives no drop of a rail")
            drop_text = " ".join(f"{item['name'][5:]} {item['text']}." for item in drops)
            power_item = next((item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"), "")
            rows.append([revision, f"{figures['power_mw']:.1f} E ({power_item})",
                         f"{figures['macro_power_mw']:.1f}, {figures['clock_power_mw']:.1f}, {figures['leakage_power_mw']:.2f}",
                         f"{current:.0f} at {volts:.2f} V", f"{current / int(bumps.group(1)):.1f} ({bumps.group(1)} bumps)",
                         f"{64 * figures['power_mw'] / 1000:.2f}", drop_text + " E"])
            for check in ("power", "ir"):
                notes += [f"* Revision {revision}, {check}: {note}" for note in report["checks"][check]["notes"]]
        if report:
            statuses = [f"{name} {check['status']}" for name, check in report["checks"].items()
                        if name in ("slack", "clocks", "electrical", "power", "ir", "grid", "routing", "drc", "lvs")]
            not_run = report.get("not_run", [])
            verdict_rows.append([revision, literal(REPORTS[revision]), report.get("verdict", ""), ", ".join(statuses) or "none",
                                 ", ".join(not_run) if not_run else "none"])
    lines += table(["revision", "power (mW)", "SRAMs, clock, leakage (mW)", "current (mA)", "mean per VDD bump (mA)",
                    "64 instances (W)", "static drop"], rows, [7, 20, 11, 10, 10, 8, 34])
    if notes:
        lines += ["Sign-off's notes on these figures:", ""] + notes + [""]
    if verdict_rows:
        lines += ["Sign-off's own verdicts in the same reports:", ""]
        lines += table(["revision", "report", "verdict", "checks", "not run"], verdict_rows, [8, 20, 8, 36, 28])

    # worst paths and port groups
    for revision in REVISIONS:
        clocks, port_budgets = budgets(revision)

        lines += heading(f"Revision {revision}, worst setup paths at SS")
        rows = []
        for index, path in enumerate(worst(load_checks(os.path.join(folders[(revision, "SS")], "paths.json")), 10), 1):
            rows.append([index, literal(path["start"]), literal(path["end"]),
                         f"{path['slack']:.1f}" + (" E" if path["estimate"] else ""), f"{path['data']:.0f}",
                         skew_text(path), setup_limit(path)])
        lines += table(["", "start", "end", "slack (ps)", "data (ps)", "clock skew (ps)", "made of"], rows, [3, 27, 27, 8, 7, 7, 21])

        lines += heading(f"Revision {revision}, worst hold paths at FF")
        rows = []
        for index, path in enumerate(worst(load_checks(os.path.join(folders[(revision, "FF")], "paths.json")), 10), 1):
            rows.append([index, literal(path["start"]), literal(path["end"]),
                         f"{path['slack']:.1f}" + (" E" if path["estimate"] else ""), f"{path['data']:.0f}",
                         skew_text(path), hold_limit(path)])
        lines += table(["", "start", "end", "slack (ps)", "data (ps)", "clock skew (ps)", "made of"], rows, [3, 27, 27, 8, 7, 7, 21])

        lines += heading(f"Revision {revision}, port groups against their budgets")
        rows = []
        for group, direction, limit_name, clock in PORT_GROUPS:
            period, uncertainty = clocks[clock]
            if limit_name is None:
                budget = "none"
                allowance = "1000 (bound)"
            else:
                budget = f"{port_budgets[limit_name]:.0f}"
                allowance = f"{period - port_budgets[limit_name] - uncertainty:.0f}"
            results = []
            for corner in ("SS", "FF"):
                checks = worst(load_checks(os.path.join(folders[(revision, corner)], f"port_{group}.json")), 1)
                results.append(checks[0] if checks else None)
            setup, hold = results
            setup_text = f"{setup['slack']:.1f}" + (" E" if setup["estimate"] else "") if setup else "no path"
            hold_text = f"{hold['slack']:.1f}" + (" E" if hold["estimate"] else "") if hold else "no check"
            where = literal(setup["start"] if direction == "out" else setup["end"]) if setup else ""
            rows.append([group, direction, literal(clock), budget, allowance, setup_text, where, hold_text])
        lines += table(["group", "dir", "clock", "outside budget (ps)", "block's share (ps)", "setup slack at SS (ps)",
                        "register of the worst setup path", "hold slack at FF (ps)"], rows, [12, 5, 8, 9, 9, 9, 36, 9])

    # threshold voltages
    lines += heading("Threshold voltage mix")
    rows = []
    for revision in REVISIONS:
        cells = layout[revision]["cells"]
        total_count = sum(cells[flavor][0] for flavor in ("SL", "L", "R"))
        total_area = sum(cells[flavor][1] for flavor in ("SL", "L", "R"))
        verdict, counts = vt[revision]
        names = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
        for flavor in ("SL", "L", "R"):
            count, area = cells[flavor]
            if count != counts[names[flavor]]:
                problems.append(f"revision {revision}: {names[flavor]} counts {count} here and {counts[names[flavor]]} in the Vt share script")
            rows.append([revision, names[flavor], f"{count:,}", f"{100.0 * count / total_count:.1f}", f"{area:,.1f}",
                         f"{100.0 * area / total_area:.1f}"])
        rows.append([revision, "total", f"{total_count:,}", "100.0", f"{total_area:,.1f}", "100.0"])
    lines += table(["revision", "class", "cells", "cells (%)", "area (um2)", "area (%)"], rows, [10, 10, 14, 10, 14, 10])
    lines += ["The Vt share script's verdicts: " + " ".join(f"revision {revision} ``vt_share: {vt[revision][0]}``."
                                                           for revision in REVISIONS), ""]

    while lines and lines[-1] == "":
        lines.pop()
    with open(OUT, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"integration-report: {OUT} written for runs {RUN}")
    if problems:
        for problem in problems:
            print(f"integration-report: FAIL: {problem}", file=sys.stderr)
        sys.exit(1)
    print("integration-report: PASS")


if __name__ == "__main__":
    main()
