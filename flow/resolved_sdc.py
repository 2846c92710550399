#!/usr/bin/env python3
"""Resolved hand-off constraints: write them, check them against sign-off, and fail on bad ones.

The SDC files of the project source the sign-off installation's procedure file, so that the port
delays count from the registers' mean clock arrival of the layout. An integrator's timer has
neither, so the hand-off carries each level's constraints resolved: for each layout, mode and
corner, OpenROAD reads the routed netlist, the sign-off extraction and the mode's SDC files, and
writes the constraints back with plain numbers against the register clock pin that they count
from (flow/write_resolved_sdc.tcl). One file a corner, since that pin is chosen at each corner.
OpenROAD is the timer of the sign-off sessions, and there the procedure picks the same register.

  write   writes every resolved file
  check   reads each one into a fresh OpenSTA session that refuses to source any file
          (flow/check_resolved_sdc.tcl) and compares its worst setup and hold slack with the
          figures of the last whole sign-off run of that layout
  fault   checks bad inputs, each of which must fail: the unresolved SDC of a mode, and a
          resolved file compared with another mode's sign-off figures

A session that does not end, or ends without both figures, fails the check.
"""
import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

MODES = {"func": "func", "shift": "shift"}
CORNERS = ("SS", "FF", "TT")
TOLERANCE_PS = 0.01


def layouts(build):
    """(variant, level, netlists, slice views, sign-off output) of each layout that is handed off.

    Sign-off times the top on the slices' views (LEF and Liberty of each corner), as a macro, so the
    top is read here the same way."""
    def level(variant, name, slice_dir, top_dir):
        if name == "dsv_slice":
            netlists, views = [f"{build}/{slice_dir}/final/dsv_slice.v"], None
        else:
            netlists, views = [f"{build}/{top_dir}/final/dsv_top.v"], f"{build}/{slice_dir}/views"
        config = name + {"baseline": "", "eco": "_eco", "metal_eco": "_metal_eco"}[variant]
        return variant, name, netlists, views, f"{build}/signoff/{config}"
    return [level("baseline", "dsv_slice", "dsv_slice", None),
            level("baseline", "dsv_top", "dsv_slice", "dsv_top"),
            level("eco", "dsv_slice", "dsv_slice_eco", None),
            level("eco", "dsv_top", "dsv_slice_eco", "dsv_top_eco"),
            level("metal_eco", "dsv_top", "dsv_slice_eco", "dsv_top_metal_eco")]


VIEW_CORNER = {"SS": "slow", "FF": "fast", "TT": "typical"}


def view_libs(views, corner):
    return [f"{views}/dsv_slice_{VIEW_CORNER[corner]}.lib"] if views else []


def view_lefs(views):
    return [f"{views}/dsv_slice.lef"] if views else []


# The kit's clock gate (ICGx*) passes the clock only "when (ENA) + (!ENA * SE)". OpenSTA takes that
# condition as a case on the arc, so that with SE held at 1 (shift mode), or ENA at 1, no rising
# edge passes the gate and the registers behind it go untimed; sign-off times them. A copy of each
# sequential library without that condition times them in OpenSTA too.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def timed_gates(source, out):
    """A copy of a sequential library with the clock gates' condition taken off its arcs."""
    target = f"{out}/liberty/{os.path.basename(source)}"
    if not os.path.exists(target):
        with open(source) as handle:
            lines = handle.read().split("\n")
        hits = [i for i, line in enumerate(lines) if line.strip() == GATE_CONDITION]
        if not hits:
            sys.exit(f"resolved sdc: {source} has no clock-gate arc condition to take off")
        for i in hits:
            lines[i] = ""
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target + ".part", "w") as handle:
            handle.write("\n".join(lines))
        os.replace(target + ".part", target)
    return target


def corner_libs(platform, corner, out):
    lib = f"{platform}/lib/NLDM"
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [f"{lib}/asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                  f"{lib}/asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  f"{lib}/asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                  timed_gates(f"{lib}/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib", out),
                  f"{lib}/asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
    return files + [f"{lib}/fakeram7_128x64.lib", f"{lib}/fakeram_256x64.lib"]


def lefs(platform):
    lef = f"{platform}/lef"
    return [f"{lef}/asap7_tech_1x_201209.lef"] + \
        [f"{lef}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")] + \
        [f"{lef}/fakeram7_128x64.lef", f"{lef}/fakeram_256x64.lef"]


def sdc_files(root, level, mode):
    return [f"{root}/constraints/{level}.{mode}.sdc", f"{root}/constraints/{level}.scan.sdc"]


def resolved_path(out, variant, level, mode, corner):
    return f"{out}/{variant}/{level}.{mode}.{corner}.sdc"


def run_sta(script, env, log, timeout, command=("sta", "-no_splash", "-exit")):
    """Runs one timer session; returns (exit code, output), exit code None on a time-out."""
    full = dict(os.environ, **env)
    try:
        done = subprocess.run([*command, script], env=full, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=timeout)
        code, text = done.returncode, done.stdout
    except subprocess.TimeoutExpired as expired:
        code, text = None, (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        text += f"\nresolved sdc: the session did not end within {timeout} s\n"
    with open(log, "w") as handle:
        handle.write(text)
    return code, text


def slacks(text, prefix):
    found = {}
    for line in text.splitlines():
        for check in ("setup", "hold"):
            head = f"{prefix}: worst {check} slack "
            if line.startswith(head):
                found[check] = float(line[len(head):])
    return found


def signoff_figures(signoff_dir):
    path = f"{signoff_dir}/report.json"
    if not os.path.exists(path):
        sys.exit(f"resolved sdc: {path} is missing; run the whole sign-off of this layout first")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", report)
    return figures


def figure(figures, check, mode, corner):
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in figures:
        raise KeyError(f"sign-off report has no figure {key}")
    return float(figures[key]) * 1000.0


def jobs(args):
    for variant, level, netlists, views, signoff_dir in layouts(args.build):
        if args.layout and f"{variant}/{level}" not in args.layout:
            continue
        for mode in MODES:
            for corner in CORNERS:
                yield variant, level, netlists, views, signoff_dir, mode, corner


def write_one(args, variant, level, netlists, views, signoff_dir, mode, corner):
    out = resolved_path(args.out, variant, level, mode, corner)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    env = {"RESOLVED_LEFS": " ".join(lefs(args.platform) + view_lefs(views)),
           "RESOLVED_LIBS": " ".join(corner_libs(args.platform, corner, args.out) + view_libs(views, corner)),
           "RESOLVED_NETLISTS": " ".join(netlists), "RESOLVED_TOP": level,
           "RESOLVED_SPEF": f"{signoff_dir}/parasitics/{corner}.spef",
           "RESOLVED_SDC": " ".join(sdc_files(args.root, level, mode)), "RESOLVED_OUT": out}
    code, text = run_sta(f"{args.root}/flow/write_resolved_sdc.tcl", env, out[:-4] + ".write.log", args.timeout,
                         command=("openroad", "-no_init", "-exit"))
    found = slacks(text, "resolved sdc")
    ok = code == 0 and len(found) == 2 and os.path.exists(out) and "-reference_pin" in open(out).read()
    return ok, f"{variant:8} {level:9} {mode:5} {corner}  written" if ok else \
        f"{variant:8} {level:9} {mode:5} {corner}  NOT WRITTEN (exit {code}; see {out[:-4]}.write.log)"


def check_one(args, variant, level, netlists, views, signoff_dir, mode, corner, sdc=None, against_mode=None):
    sdc = sdc or resolved_path(args.out, variant, level, mode, corner)
    against_mode = against_mode or mode
    log = sdc[:-4] + ".check.log" if sdc.startswith(args.out) else \
        f"{args.out}/fault/{variant}.{level}.{mode}.{corner}.check.log"
    os.makedirs(os.path.dirname(log), exist_ok=True)
    env = {"RESOLVED_LIBS": " ".join(corner_libs(args.platform, corner, args.out) + view_libs(views, corner)),
           "RESOLVED_NETLISTS": " ".join(netlists), "RESOLVED_TOP": level,
           "RESOLVED_SPEF": f"{signoff_dir}/parasitics/{corner}.spef", "RESOLVED_SDC": sdc}
    code, text = run_sta(f"{args.root}/flow/check_resolved_sdc.tcl", env, log, args.timeout)
    found = slacks(text, "resolved sdc check")
    name = f"{variant:8} {level:9} {mode:5} {corner}"
    if code != 0 or len(found) != 2:
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        return False, f"{name}  DOES NOT LOAD (exit {code}): {errors[-1] if errors else 'no figures; see ' + log}"
    figures = signoff_figures(signoff_dir)
    lines, ok = [], True
    for check in ("setup", "hold"):
        try:
            want = figure(figures, check, against_mode, corner)
        except KeyError as missing:
            return False, f"{name}  {missing}"
        same = abs(found[check] - want) <= TOLERANCE_PS
        ok &= same
        lines.append(f"{check} {found[check]:+9.3f} ps, sign-off {want:+9.3f} ps {'same' if same else 'DIFFERENT'}")
    return ok, f"{name}  " + "; ".join(lines)


def run_all(args, task, items):
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(task, args, *item) for item in items]
        for future in futures:
            results.append(future.result())
    return results


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument("action", choices=("write", "check", "fault"))
    ap.add_argument("--build", default="build")
    ap.add_argument("--root", default=os.getcwd())
    ap.add_argument("--out", default="build/resolved_sdc")
    ap.add_argument("--platform", required=True)
    ap.add_argument("--jobs", type=int, default=4)
    ap.add_argument("--timeout", type=int, default=1800)
    ap.add_argument("--layout", action="append", help="only this VARIANT/LEVEL (repeatable)")
    args = ap.parse_args()

    if args.action == "fault":
        corner_libs(args.platform, "SS", args.out)
        variant, level, netlists, views, signoff_dir = layouts(args.build)[0]
        cases = [("the unresolved functional SDC", dict(sdc=f"{args.root}/constraints/{level}.func.sdc"),
                  "sources /opt/signoff/sdc.tcl"),
                 ("the resolved shift-mode file against the functional mode's figures",
                  dict(sdc=resolved_path(args.out, variant, level, "shift", "SS"), against_mode="func"),
                  "DIFFERENT")]
        failed = 0
        for what, extra, expected in cases:
            mode = "shift" if "shift" in os.path.basename(extra["sdc"]) else "func"
            ok, line = check_one(args, variant, level, netlists, views, signoff_dir, mode, "SS", **extra)
            print(f"{what}: {line}")
            if ok or expected not in line:
                print(f"resolved sdc fault: {what} passed the check, or failed for another reason")
                failed += 1
        if failed:
            sys.exit(1)
        print("resolved sdc fault: every bad input failed the check")
        return

    for corner in CORNERS:
        corner_libs(args.platform, corner, args.out)
    task = write_one if args.action == "write" else check_one
    results = run_all(args, task, list(jobs(args)))
    for ok, line in results:
        print(line)
    bad = sum(1 for ok, _ in results if not ok)
    print(f"resolved sdc {args.action}: {len(results) - bad} of {len(results)} passed")
    if bad or not results:
        sys.exit(1)


if __name__ == "__main__":
    main()
