#!/usr/bin/env python3
# Equivalence of a layout netlist with the RTL (eqcheck, reference from gatesyn)
import os
import re
import shutil
import subprocess
import sys

netlist, work = sys.argv[1], sys.argv[2]
env = os.environ
top = env["TOP"]
platform = env["PLATFORM_DIR"]

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
work = os.path.realpath(work)
shutil.rmtree(work, ignore_errors=True)
os.makedirs(os.path.join(work, "in"))
os.makedirs(os.path.join(work, "out"))
libraries = [os.path.realpath(f"{platform}/lib/sg13g2_stdcell_slow_1p08V_125C.lib")]
libraries += [os.path.realpath(f"{env['MACRO_LIB_DIR']}/{macro}_slow_1p08V_125C.lib") for macro in env["MACROS"].split()]
stages = os.path.realpath(f"{env['BUILD_DIR']}/synth/stages")

# Reference
# The scan outputs exist in the netlist alone once the chains are stitched, so
# they leave both designs. scan_en is held low below.
command = ["gatesyn", "ref", "--top", top, "-o", "in/ref.v", "--findings", "in/ref.findings",
           "--remove-port", "scan_out"]
for library in libraries:
    command += ["--lib", library]
for parameter in env.get("SYNTH_PARAMETERS", "").split():
    command += ["-G", parameter]
command += [os.path.realpath(source) for source in env["RTL_FILES"].split()]
if subprocess.run(command, cwd=work).returncode:
    sys.exit("eqcheck: the reference was not written")

# Netlist without scan_out
text = open(netlist).read()
end = text.index(");")
header = re.sub(r"\bscan_out\s*,\s*", "", text[:end])
header = re.sub(r",\s*scan_out\s*$", "", header)
body, count = re.subn(r"\boutput\s*\[7:0\]\s*scan_out\s*;", "wire [7:0] scan_out;", text[end:], count=1)
if count != 1 or "scan_out" in header:
    sys.exit("eqcheck: scan_out not found in the netlist's port list")
open(os.path.join(work, "in/net.v"), "w").write(header + body)

# Job
quoted = lambda names: "[" + ", ".join(f"'{name}'" for name in names) + "]"
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: {quoted(libraries)}
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_apb']
control_rule: off
constants: {{scan_en: 0}}
hints: {quoted([stages])}
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
threads: {env.get("THREADS", "8")}
budget_wall_s: {env.get("EQCHECK_BUDGET", "3600")}
"""
open(os.path.join(work, "job.yaml"), "w").write(job)
result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
sys.exit(result.returncode)
