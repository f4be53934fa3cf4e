#!/usr/bin/env python3
"""Four-state reset simulation of one level in Icarus Verilog, with every register starting unknown.

Icarus 13 cannot elaborate parts of the RTL as written (variable indices into
packed arrays of arrays in always_comb loops), so yosys (read_slang, proc)
first writes the level as one flat Verilog module, and Icarus simulates that.
The conversion turns if and case into multiplexers, which pass an unknown
select on to their output, so it is no more optimistic about X than the RTL.

usage: four_state.py [--level iris_rdu|rdu_part] [--unreset PIN --expect-x PORT]
Exits 1 on an unknown control output and 2 when the check cannot run.
"""
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

project = pathlib.Path(__file__).resolve().parent.parent
design_files = {"iris_rdu": "design.json", "rdu_part": "designs/rdu_part.json"}

# Ports the bench and the rules below depend on
required_outputs = {
    "iris_rdu": [f"axi{n}_{name}" for n in range(4) for name in ("arready", "rvalid", "rresp", "rlast", "rid")]
    + [f"mc{n}_{name}" for n in range(4) for name in ("cmd_valid", "rd_credit", "link_up")]
    + ["reg_ack", "scan_out"],
    "rdu_part": ["req_ready", "ret_valid", "mc_cmd_valid", "mc_rd_credit", "mc_link_up", "evt_arrival", "scan_out"],
}
static_inputs = {"test_mode": "1'b0", "scan_en": "1'b0"}

# CONTROL reset value
config_inputs = {"cfg_drain_cap": "4'd8"}

handshake_suffixes = ("valid", "ready", "credit", "ctrl_up", "req")


def fail(message, status=2):
    print(f"four_state: {message}", file=sys.stderr)
    sys.exit(status)


def run(command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=project)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, log {log}")
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    if result.returncode != 0:
        print(pathlib.Path(log).read_text()[-3000:], file=sys.stderr)
        fail(f"{command[0]} exited with {result.returncode}, log {log}")
    print(f"{command[0]}: {time.monotonic() - start:.1f} s")


def kit_clock_gate(folder):
    # The kit ships the clock-gate model only in its RVT flavour (_R). The L cell has the
    # same function, so the run-time copy is renamed. Icarus wires the model's delayed_*
    # nets to its pins, so the cell works without timing checks.
    source = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not source.is_file():
        fail(f"kit cell model {source} not found")
    text = source.read_text()
    cell = re.search(r"^module ICGx2_ASAP7_75t_R .*?^endmodule\n", text, re.S | re.M)
    latch = re.search(r"^primitive altos_latch .*?^endprimitive\n", text, re.S | re.M)
    if not cell or not latch:
        fail(f"ICGx2_ASAP7_75t_R or altos_latch not found in {source}")
    model = folder / "clock_gate_cell.v"
    model.write_text("`timescale 1ns/10ps\n" + cell.group(0).replace("_75t_R", "_75t_L") + latch.group(0))
    stub = folder / "clock_gate_stub.v"
    stub.write_text("module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\nendmodule\n")
    return model, stub


def ports_of(netlist, level):
    text = netlist.read_text()
    header = re.search(rf"^module {level}\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"module {level} not found in {netlist}")
    body = text[header.end():text.index("\nendmodule", header.end())]

    # The first declaration of a header name is the port's; write_verilog's helper
    # functions declare inputs of their own further down.
    declarations = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);", body, re.M):
        declarations.setdefault(name, (direction, int(msb) - int(lsb) + 1 if msb else 1))
    ports = []
    for name in re.split(r"\s*,\s*", header.group(1).strip()):
        if name not in declarations:
            fail(f"no declaration of port {name} in {netlist}")
        ports.append((declarations[name][0], name, declarations[name][1]))
    return ports


def input_value(name, width, phase):
    if name in static_inputs:
        return static_inputs[name]
    if name in config_inputs:
        return config_inputs[name]
    if name.endswith(handshake_suffixes):
        high = (name.endswith("ready") and phase >= 1) or (name.endswith("ctrl_up") and phase >= 2) or (name.endswith("credit") and phase == 3)
        return "1'b1" if high else "1'b0"
    # Payload, meaningful only while its valid or request is high
    return "'x" if phase == 0 else "'0"


def write_bench_ports(path, level, ports, bench_ports, controls):
    lines = [f"// Written by scripts/four_state.py from the ports of {level}", ""]
    for direction, name, width in ports:
        if name in bench_ports:
            continue
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"{kind} [{width - 1}:0] {name};" if width > 1 else f"{kind} {name};")

    lines += ["", f"{level} dut ("]
    lines.append(",\n".join(f"  .{name} ({name})" for _, name, _ in ports))
    lines += [");", ""]

    lines.append("task automatic set_inputs(input int phase);")
    for phase in range(4):
        lines.append(f"  {'if' if phase == 0 else 'else if'} (phase == {phase}) begin")
        for direction, name, width in ports:
            if direction == "input" and name not in bench_ports:
                lines.append(f"    {name} = {input_value(name, width, phase)};")
        lines.append("  end")
    lines += ["endtask", ""]

    lines.append(f"localparam int CONTROL_COUNT = {len(controls)};")
    lines += ["", "function automatic string control_name(int index);", "  case (index)"]
    lines += [f"    {index}: return \"{name}\";" for index, name in enumerate(controls)]
    lines += ["    default: return \"\";", "  endcase", "endfunction", ""]

    lines += ["function automatic logic [63:0] control_value(int index);", "  case (index)"]
    lines += [f"    {index}: return 64'({name});" for index, name in enumerate(controls)]
    lines += ["    default: return 'x;", "  endcase", "endfunction", ""]

    lines.append("function automatic void check_controls();")
    for index, name in enumerate(controls):
        lines.append(f"  if ((^{name}) === 1'bx) note_unknown({index}, \"{name}\", $sformatf(\"%b\", {name}));")
    lines += ["endfunction", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", default="iris_rdu", choices=sorted(design_files))
    parser.add_argument("--unreset", help="reset pin left unasserted (bad input)")
    parser.add_argument("--expect-x", metavar="PORT", help="pass only if PORT is reported unknown")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    if args.expect_x and not args.unreset:
        fail("--expect-x needs --unreset")

    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"{tool} not on PATH")

    design = json.loads((project / design_files[args.level]).read_text())
    level = design["top"]
    sources = [project / name for name in design["files"]]
    macro_models = [project / "sim/macros" / f"{name}.sv" for name in design["macros"] if (project / "sim/macros" / f"{name}.sv").is_file()]
    missing = [str(path) for path in sources + [project / "tb/four_state_tb.sv"] if not path.is_file()]
    if missing:
        fail(f"missing {' '.join(missing)}")

    # A bad-input run builds in its own folder, so it can run beside the good one.
    folder = project / "build/four_state" / (f"{level}_unreset_{args.unreset}" if args.unreset else level)
    folder.mkdir(parents=True, exist_ok=True)
    cell_model, cell_stub = kit_clock_gate(folder)

    # Conversion to plain Verilog
    netlist = folder / f"{level}.v"
    script = "; ".join([
        f"read_verilog -lib {cell_stub}",
        "read_verilog -lib -sv " + " ".join(map(str, macro_models)),
        f"read_slang --top {level} " + " ".join(map(str, sources)),
        "proc",
        "bwmuxmap",
        f"write_verilog -noattr {netlist}",
    ])
    run(["yosys", "-q", "-p", script], folder / "convert.log", args.timeout)

    # Port rules
    ports = ports_of(netlist, level)
    names = {name for _, name, _ in ports}
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    bench_ports = set(clocks + resets)
    expected = sorted(bench_ports | set(static_inputs) | set(required_outputs[level]))
    absent = [name for name in expected if name not in names]
    if absent:
        fail(f"port missing from {level}: {' '.join(absent)}")
    if not bench_ports <= {"clk", "rst_n", "reg_clk", "reg_rst_n"}:
        fail(f"the bench drives only clk, rst_n, reg_clk and reg_rst_n, not {' '.join(sorted(bench_ports))}")
    unexpected = [name for direction, name, _ in ports if direction == "inout"]
    if unexpected:
        fail(f"inout ports have no rule: {' '.join(unexpected)}")

    # Data buses may carry X while their valid is low, so every other output is a control output.
    controls = [name for direction, name, _ in ports if direction == "output" and not name.endswith("data")]
    print(f"control outputs of {level} (every output except the *data buses), {len(controls)}:")
    for start in range(0, len(controls), 8):
        print("  " + " ".join(controls[start:start + 8]))
    skipped = [name for direction, name, _ in ports if direction == "output" and name.endswith("data")]
    print(f"not checked: {' '.join(skipped)}")

    write_bench_ports(folder / "four_state_ports.svh", level, ports, bench_ports, controls)

    # Build and run
    image = folder / "four_state.vvp"
    defines = ["-DREG_CLOCK"] if "reg_clk" in names else []
    run(["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb", "-I", str(folder), *defines,
         str(project / "tb/four_state_tb.sv"), str(netlist), *map(str, macro_models), str(cell_model)],
        folder / "compile.log", args.timeout)
    plusargs = [f"+unreset={args.unreset}"] if args.unreset else []
    log = folder / "run.log"
    run(["vvp", "-n", str(image), *plusargs], log, args.timeout)

    output = log.read_text()
    print("".join(line + "\n" for line in output.splitlines() if line.startswith(("NOTE", "FAIL", "FOUR-STATE", "ERROR"))), end="")
    passed = re.search(r"^FOUR-STATE PASS", output, re.M)
    failed = re.search(r"^FOUR-STATE FAIL", output, re.M)
    if bool(passed) == bool(failed):
        fail(f"no verdict in {log}")

    if args.expect_x:
        if passed:
            fail(f"{args.level} passed with {args.unreset} never asserted", 1)
        if not re.search(rf"^FAIL  {re.escape(args.expect_x)} = ", output, re.M):
            fail(f"{args.expect_x} was not reported unknown with {args.unreset} never asserted", 1)
        print(f"four_state: {args.expect_x} is unknown with {args.unreset} never asserted, as it must be")
        return 0
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
