#!/usr/bin/env python3
"""Write the short excerpts of a whole sign-off run that runs/excerpts keeps.

Usage: excerpt_signoff.py RUN_LABEL [SIGNOFF_OUT] [EXCERPT_DIR]

From SIGNOFF_OUT (default build/signoff/tench_rld) it copies the worst setup path (func mode, SS)
and the worst hold path over both modes at FF, as the command's report.json names them, out of
its timing reports, and lists the routing, drc and lvs items of report.json. It fails when the
report, an item or a named path is missing.
"""
import json
import pathlib
import re
import sys


def fail(text):
    sys.exit(f"excerpt_signoff: {text}")


def item(report, group, name):
    for entry in report["checks"][group]["items"]:
        if entry["name"] == name:
            return entry
    fail(f"no item {group}/{name} in report.json")


def path_block(report_file, endpoint):
    if not report_file.is_file():
        fail(f"{report_file} is missing")
    for block in re.split(r"(?=^Startpoint:)", report_file.read_text(), flags=re.M):
        head = block.split("Path Group")[0]
        if re.search(r"^Endpoint: " + re.escape(endpoint) + r"\s", head, flags=re.M):
            return block.rstrip() + "\n"
    fail(f"no path to {endpoint} in {report_file}")


def endpoint_of(text):
    match = re.search(r" to (\S+)$", text)
    if not match:
        fail(f"no endpoint in '{text}'")
    # report.json names the pin, the timing report the cell
    return match.group(1).rsplit("/", 1)[0]


def main():
    if len(sys.argv) < 2:
        fail("usage: excerpt_signoff.py RUN_LABEL [SIGNOFF_OUT] [EXCERPT_DIR]")
    label = sys.argv[1]
    out = pathlib.Path(sys.argv[2] if len(sys.argv) > 2 else "build/signoff/tench_rld")
    excerpts = pathlib.Path(sys.argv[3] if len(sys.argv) > 3 else "runs/excerpts")
    report_file = out / "report.json"
    if not report_file.is_file():
        fail(f"{report_file} is missing")
    report = json.loads(report_file.read_text())
    generator = "scripts/excerpt_signoff.py"

    setup = item(report, "slack", "setup/func/SS")
    block = path_block(out / "timing/func/SS/setup.rpt", endpoint_of(setup["text"]))
    (excerpts / "signoff_setup_path.txt").write_text(
        f"# {label}, whole sign-off run: the worst setup path, func mode at SS ({setup['text']}),\n"
        f"# from the command's timing/func/SS/setup.rpt. Times in ns. Written by {generator}.\n" + block)

    holds = [item(report, "slack", f"hold/{mode}/FF") for mode in ("func", "shift")]
    worst = min(holds, key=lambda entry: float(entry["text"].split()[0]))
    mode = worst["name"].split("/")[1]
    block = path_block(out / f"timing/{mode}/FF/hold.rpt", endpoint_of(worst["text"]))
    (excerpts / "signoff_hold_path.txt").write_text(
        f"# {label}, whole sign-off run: the worst hold path, {mode} mode at FF ({worst['text']}),\n"
        f"# from the command's timing/{mode}/FF/hold.rpt. Times in ns. Written by {generator}.\n" + block)

    lines = [f"# {label}, whole sign-off run: the routing, drc and lvs items of the command's report.json.",
             f"# Written by {generator}."]
    for group in ("routing", "drc", "lvs"):
        check = report["checks"].get(group)
        if check is None:
            fail(f"no {group} check in report.json")
        lines.append(f"{group}: {check['status']}")
        for entry in check["items"]:
            text = entry.get("text", "").replace(str(out.resolve()), str(out))
            lines.append(f"  {entry['name']}: {entry['status']}, {text}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")
    (excerpts / "signoff_drc_summary.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
