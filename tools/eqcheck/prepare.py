#!/usr/bin/env python3
import argparse
import json
import re
import shutil
from pathlib import Path

# Findings of the reference that leave values open in the RTL
OPEN_VALUES = {"x", "undriven", "full_case", "parallel_case"}

# Cells without function that the layout adds
PHYSICAL_CELLS = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.MULTILINE)


def drop_ports(text, ports):
    for port in ports:
        text = re.sub(r"(\bmodule\s+\w+\s*\([^)]*?),\s*" + port + r"\b", r"\1", text, count=1)
        text = re.sub(r"\boutput\b(\s*(\[[^]]*\])?\s*" + port + r"\s*;)", r"wire\1", text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser(description="Write an eqcheck job for a netlist against the RTL reference.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True, help="stages folder of the synthesis run")
    parser.add_argument("--work", required=True, help="working folder, with the reference in its in/ folder")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    work = Path(args.work).resolve()
    inputs = work / "in"

    # NETLIST COPY
    text = Path(args.netlist).read_text()
    text = PHYSICAL_CELLS.sub("", text)
    text = drop_ports(text, args.drop_port)
    (inputs / "net.v").write_text(text)

    # HINTS
    shutil.copytree(args.stages, inputs / "stages", dirs_exist_ok=True)

    # An x of the RTL may take any value in the netlist, but only where the reference reports one
    findings = (inputs / "ref.findings").read_text().splitlines()
    kinds = {line.split()[0] for line in findings if line.strip()}
    open_values = sorted(kinds & OPEN_VALUES)
    golden_x = "dont_care" if open_values else "free"
    if open_values:
        print(f"prepare.py: the reference leaves values open ({', '.join(open_values)}), so golden_x is dont_care")

    # JOB
    # eqcheck refuses paths through symbolic links, so every library is given by its real path.
    libraries = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib)
    clocks = ", ".join(clock["port"] for clock in design["clocks"])
    top = design["top"]
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libraries}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
budget_wall_s: {args.wall}
threads: {args.threads}
report_json: report.json
log_file: eqcheck.log
"""
    (work / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
