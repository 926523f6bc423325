#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "scan_shift"
BENCH = ROOT / "tests" / "scan_shift_tb.sv"
MACRO_MODELS = ROOT / "rtl" / "models"
KIT_CELLS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
DATABASE = ROOT / "build" / "chiemsee_pau" / "final.odb"
CHAIN_FILE = ROOT / "build" / "chiemsee_pau" / "scan_chains.txt"

TOP = "chiemsee_pau"
CHAINS = 16
CLOCKS = {"core_clk": (0, 500), "cfg_clk": (1, 2000)}
MARGIN = 128
THREADS = 4
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 900


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        log.write_text(f"{expired.stdout or ''}{expired.stderr or ''}")
        raise CannotRun(f"{Path(command[0]).name} took more than {timeout} s, see {log}")
    log.write_text(result.stdout + result.stderr)
    return result, time.monotonic() - started


# netlist

def write_netlist(database, netlist):
    # physical-only masters (taps, fillers, decaps) have no signal pin and no model
    script = netlist.with_suffix(".tcl")
    script.write_text(f"""read_db {{{database}}}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] in {{SIGNAL CLOCK}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {{{netlist}}}
""")
    result, seconds = run(["openroad", "-no_init", "-exit", str(script)], netlist.with_suffix(".log"), 600)
    if result.returncode != 0 or not netlist.exists():
        raise CannotRun(f"openroad could not write the netlist from {database}, see {netlist.with_suffix('.log')}")
    return seconds


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)\s*;)?", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(netlist):
    text = netlist.read_text()
    if len(re.findall(r"^\s*module\s", text, re.MULTILINE)) != 1 or not re.search(rf"^\s*module\s+{TOP}\s*\(", text, re.MULTILINE):
        raise CannotRun(f"{netlist} does not hold exactly the module {TOP}")
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if not re.search(rf"^\s*{direction}\s+\[{CHAINS - 1}:0\]\s+{port}\s*;", text, re.MULTILINE):
            raise CannotRun(f"{netlist} has no {direction} {port}[{CHAINS - 1}:0]")

    masters = set()
    flops = []
    connected = set()
    for match in INSTANCE.finditer(text):
        master, name, empty = match.groups()
        if master in KEYWORDS:
            continue
        name = name[1:] if name.startswith("\\") else name
        masters.add(master)
        if not empty:
            connected.add(master)
        if master.startswith("SDFH"):
            flops.append(name)
    if not flops:
        raise CannotRun(f"{netlist} has no scan flop")
    if len(set(flops)) != len(flops):
        raise CannotRun(f"{netlist} names a scan flop twice")
    return masters, connected, flops


# cell models

SCAN_FLOP = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

OWN_MODELS = {f"SDFHx{drive}": SCAN_FLOP for drive in range(1, 5)}
OWN_MODELS.update({f"ICGx{drive}": CLOCK_GATE for drive in (1, 2, 3, 4, 5)})


def kit_modules():
    modules = {}
    for path in sorted(KIT_CELLS.glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.MULTILINE | re.DOTALL):
            modules[match.group(1)] = match.group(0)
    return modules


def write_models(masters, connected, models):
    # The kit's flops and clock gates are built from UDP tables, which Verilator
    # does not take, and a UDP output changes in the active region, which races
    # against flops further down the clock tree. Both get a model of their own,
    # checked against the kit's in Icarus. The kit models only its RVT cells, and
    # the LVT and SLVT cells share their functions.
    kit = None
    macros = []
    own = set()
    text = []
    for master in sorted(masters):
        cell = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if (MACRO_MODELS / f"{master}.sv").exists():
            macros.append(MACRO_MODELS / f"{master}.sv")
        elif master not in connected:
            text.append(f"module {master};\nendmodule\n")
        elif cell and cell.group(1) in OWN_MODELS:
            text.append(OWN_MODELS[cell.group(1)].format(name=master))
            own.add(cell.group(1))
        elif cell and re.match(r"(DFF|DHL|DLL|SDF|ICG)", cell.group(1)):
            raise CannotRun(f"no model for the sequential cell {master}")
        elif cell:
            if kit is None:
                if not KIT_CELLS.is_dir():
                    raise CannotRun(f"the kit cell models are missing from {KIT_CELLS}")
                kit = kit_modules()
            if cell.group(1) not in kit:
                raise CannotRun(f"the kit has no model of {master}")
            body = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", kit[cell.group(1)], flags=re.MULTILINE | re.DOTALL)
            text.append(body.replace(f"{cell.group(1)}_ASAP7_75t_R", master, 1) + "\n")
        else:
            raise CannotRun(f"no model for {master}")
    models.write_text("\n".join(text))
    return macros, sorted(own)


COMPARISON = """`timescale 1ns/10ps
module model_comparison;
  reg D = 1'b0;
  reg SE = 1'b0;
  reg SI = 1'b0;
  reg ENA = 1'b0;
  reg CLK = 1'b0;
  integer errors = 0;
  integer step;
{cells}
  initial begin
    for (step = 0; step < 4000; step = step + 1) begin
      #0.3 {{D, SE, SI, ENA}} = $random;
      #0.1 compare;
      #0.2 CLK = ~CLK;
      #0.3 compare;
    end
    $display("COMPARISON errors %0d", errors);
    $finish;
  end

  // inputs change in both clock phases, so a latch that does not hold shows up
  task compare;
    if (step > 2) begin
{compares}
    end
  endtask
endmodule
"""


def compare_models(own, work):
    # own models against the kit's RVT models in Icarus, which takes UDP tables
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CannotRun("iverilog is not installed")
    kit = KIT_CELLS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
    if not kit.is_file():
        raise CannotRun(f"{kit} does not exist")
    cells = []
    compares = []
    models = []
    for base in own:
        output = "QN" if base.startswith("SDFH") else "GCLK"
        pins = ".D(D), .SE(SE), .SI(SI), .CLK(CLK)" if output == "QN" else ".ENA(ENA), .SE(SE), .CLK(CLK)"
        cells.append(f"  wire kit_{base}, own_{base};\n"
                     f"  {base}_ASAP7_75t_R kit_cell_{base} (.{output}(kit_{base}), {pins});\n"
                     f"  own_{base} own_cell_{base} (.{output}(own_{base}), {pins});")
        compares.append(f"      if (kit_{base} !== own_{base}) begin\n"
                        f"        errors = errors + 1;\n"
                        f"        $display(\"{base} differs at %0t\", $time);\n"
                        f"      end")
        models.append(OWN_MODELS[base].format(name=f"own_{base}"))
    source = work / "model_comparison.v"
    source.write_text("\n".join(models) + "\n" + COMPARISON.format(cells="\n".join(cells), compares="\n".join(compares)))
    program = work / "model_comparison.vvp"
    result, _ = run(["iverilog", "-g2012", "-o", str(program), "-s", "model_comparison", "-l", str(kit), str(source)],
                    work / "model_comparison_build.log", 300)
    if result.returncode != 0:
        raise CannotRun(f"iverilog failed on the model comparison, see {work / 'model_comparison_build.log'}")
    result, _ = run(["vvp", "-n", str(program)], work / "model_comparison.log", 300)
    if "COMPARISON errors 0" not in result.stdout.splitlines():
        raise CannotRun(f"an own cell model differs from the kit's, see {work / 'model_comparison.log'}")


# chain file

def read_chains(path):
    if not path.is_file():
        raise CannotRun(f"{path} does not exist")
    chains = {}
    chain = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        where = f"{path.name} line {number}"
        if not fields:
            continue
        if re.fullmatch(r"chain \d+ \w+ scan_in\[\d+\] scan_out\[\d+\] \d+ (inverted|noninverted)", " ".join(fields)):
            index = int(fields[1])
            if chain is not None and len(chain["flops"]) != chain["length"]:
                raise CannotRun(f"{where}: chain {chain['index']} ends after {len(chain['flops'])} of {chain['length']} flops")
            if index >= CHAINS or index in chains or fields[3:5] != [f"scan_in[{index}]", f"scan_out[{index}]"]:
                raise CannotRun(f"{where}: chain {index} is repeated, out of range or on other ports")
            if fields[2] not in CLOCKS or int(fields[5]) == 0:
                raise CannotRun(f"{where}: chain {index} has the clock {fields[2]} and {fields[5]} flops")
            chain = {"index": index, "clock": fields[2], "length": int(fields[5]), "inverted": fields[6] == "inverted",
                     "flops": [], "signs": []}
            chains[index] = chain
        elif len(fields) == 3 and fields[0].isdigit() and fields[2] in "+-" and chain is not None:
            if int(fields[0]) != len(chain["flops"]) or len(chain["flops"]) == chain["length"]:
                raise CannotRun(f"{where}: position {fields[0]} does not follow in chain {chain['index']} of {chain['length']} flops")
            chain["flops"].append(re.sub(r"\\(.)", r"\1", fields[1]))
            chain["signs"].append(fields[2] == "-")
        else:
            raise CannotRun(f"{where}: cannot parse \"{line.strip()}\"")
    if chain is not None and len(chain["flops"]) != chain["length"]:
        raise CannotRun(f"{path.name}: chain {chain['index']} ends after {len(chain['flops'])} of {chain['length']} flops")
    missing = [str(index) for index in range(CHAINS) if index not in chains]
    if missing:
        raise CannotRun(f"{path.name} has no chain {', '.join(missing)}")
    return [chains[index] for index in range(CHAINS)]


def match_flops(chains, flops):
    index = {name: position for position, name in enumerate(flops)}
    owner = {}
    for chain in chains:
        for position, name in enumerate(chain["flops"]):
            if name not in index:
                raise CannotRun(f"chain {chain['index']} position {position}: {name} is no scan flop of the netlist")
            if name in owner:
                raise CannotRun(f"chain {chain['index']} position {position}: {name} is in chain {owner[name]} already")
            owner[name] = chain["index"]
    unchained = [name for name in flops if name not in owner]
    problems = []
    if unchained:
        problems.append(f"{len(unchained)} scan flops of the netlist are in no chain, the first {unchained[0]}")
    return index, problems


# stimulus

def chain_stream(chain):
    # 0011 fills the chain, then walking ones and walking zeros in 8-bit words
    # mark the latency, then a random load and a random trailer that unloads it
    length = chain["length"]
    fill = [(bit >> 1) & 1 for bit in range(length)]
    walking = [int(bit == word) for word in range(8) for bit in range(8)]
    walking += [int(bit != word) for word in range(8) for bit in range(8)]
    generator = random.Random(7919 * (chain["index"] + 1))
    load = [generator.getrandbits(1) for _ in range(length)]
    trailer = [generator.getrandbits(1) for _ in range(length)]
    return fill + walking + load + trailer


def write_data(chains, index, data):
    data.mkdir(parents=True, exist_ok=True)
    longest = 0
    for chain in chains:
        stream = chain_stream(chain)
        clock, half_period = CLOCKS[chain["clock"]]
        longest = max(longest, len(stream) * 2 * half_period)
        setting = [chain["length"], len(stream), clock, int(chain["inverted"])]
        order = [(sign << 31) | index[name] for name, sign in zip(chain["flops"], chain["signs"])]
        (data / f"chain_{chain['index']}.setting").write_text("".join(f"{value:08x}\n" for value in setting))
        (data / f"chain_{chain['index']}.order").write_text("".join(f"{value:08x}\n" for value in order))
        (data / f"chain_{chain['index']}.stream").write_text("".join(f"{bit}\n" for bit in stream))
    return longest


# simulation

def build(netlist, work):
    for tool in ("verilator", "make", "g++"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")
    if not BENCH.is_file():
        raise CannotRun(f"{BENCH} does not exist")
    work.mkdir(parents=True, exist_ok=True)
    masters, connected, flops = read_netlist(netlist)
    models = work / "cells.v"
    macros, own = write_models(masters, connected, models)
    compare_models(own, work)
    (work / "scan_shift_flops.svh").write_text(
        "".join(f"  assign flop_state[{position}] = ~dut.\\{name} .QN;\n" for position, name in enumerate(flops)))

    objects = work / "objects"
    if objects.exists():
        shutil.rmtree(objects)
    # The C++ is compiled without optimization. It then builds in about a tenth
    # of the time, and the run still takes seconds.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
               "--top-module", "scan_shift_tb", f"-GFLOPS={len(flops)}", f"-GMARGIN={MARGIN}",
               f"-GCORE_HALF_PERIOD={CLOCKS['core_clk'][1]}", f"-GCFG_HALF_PERIOD={CLOCKS['cfg_clk'][1]}",
               "--build-jobs", str(THREADS), "--verilate-jobs", str(THREADS), "--Mdir", str(objects),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               f"+incdir+{work}", str(models), *map(str, macros), str(netlist), str(BENCH)]
    result, seconds = run(command, work / "build.log", BUILD_TIMEOUT)
    binary = objects / "Vscan_shift_tb"
    if result.returncode != 0 or not binary.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line or "error:" in line]
        raise CannotRun("verilator failed:\n" + "\n".join(errors[:20]) + f"\nsee {work / 'build.log'}")
    return binary, flops, seconds


def simulate(binary, chains, flops, work):
    index, problems = match_flops(chains, flops)
    data = work / "data"
    if data.exists():
        shutil.rmtree(data)
    longest = write_data(chains, index, data)
    result, seconds = run([str(binary), f"+data={data}", f"+limit={2 * longest}"], work / "run.log", RUN_TIMEOUT)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        raise CannotRun(f"the simulation stopped with code {result.returncode}, see {work / 'run.log'}")
    for line in lines:
        if line.startswith(("SCAN ERROR", "SCAN TIMEOUT")):
            raise CannotRun(f"the simulation reported: {line}")
    if "SCAN DONE" not in lines:
        raise CannotRun(f"the simulation ended without a verdict, see {work / 'run.log'}")

    results = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["CHAIN"]:
            results[int(fields[1])] = {key: int(value) for key, value in zip(fields[2::2], fields[3::2])}
    verdicts = []
    for chain in chains:
        outcome = results.get(chain["index"])
        if outcome is None:
            raise CannotRun(f"the simulation gave no result for chain {chain['index']}")
        verdicts.append(judge(chain, outcome))
    return verdicts, problems, seconds


def judge(chain, outcome):
    name = f"chain {chain['index']:2d} ({chain['clock']}, {chain['length']} flops)"
    if outcome["edges"] != len(chain_stream(chain)) or outcome["length"] != chain["length"]:
        return False, f"{name}: FAIL, {outcome['edges']} of {len(chain_stream(chain))} shifts ran"
    if outcome["output_errors"] == 0 and outcome["state_errors"] == 0:
        return True, f"{name}: PASS, {outcome['edges']} shifts"
    text = [f"{name}: FAIL"]
    if outcome["output_errors"]:
        bit = outcome["first_output_edge"] - chain["length"]
        value = outcome["first_output_value"]
        text.append(f"scan_out wrong in {outcome['output_errors']} shifts, first at shift {outcome['first_output_edge']} "
                    f"with {value} for {1 - value} (stream bit {bit})")
    if outcome["state_errors"]:
        lowest = outcome["lowest_state_position"]
        first = outcome["first_state_position"]
        text.append(f"{outcome['state_errors']} flop states wrong, first at shift {outcome['first_state_edge']} "
                    f"in position {first} ({chain['flops'][first]}), lowest position {lowest} ({chain['flops'][lowest]})")
    return False, ", ".join(text)


def check(netlist, chain_file, work, build_result=None):
    chains = read_chains(chain_file)
    if build_result is None:
        build_result = build(netlist, work)
        print(f"build: {build_result[2]:.0f} s")
    binary, flops, _ = build_result
    verdicts, problems, seconds = simulate(binary, chains, flops, work)
    print(f"simulation: {seconds:.0f} s")
    for _, text in verdicts:
        print(text)
    for text in problems:
        print(f"FAIL: {text}")
    passing = sum(passed for passed, _ in verdicts)
    passed = passing == len(verdicts) and not problems
    print(f"scan_shift: {'PASS' if passed else 'FAIL'}, {passing} of {len(verdicts)} chains pass")
    failing = {chain["index"] for chain, (chain_passed, _) in zip(chains, verdicts) if not chain_passed}
    return passed, failing


def prepare(design, work):
    if not design.exists():
        raise CannotRun(f"{design} does not exist")
    work.mkdir(parents=True, exist_ok=True)
    if design.suffix != ".odb":
        return design
    netlist = work / f"{design.stem}.v"
    seconds = write_netlist(design.resolve(), netlist)
    print(f"netlist: {netlist} written in {seconds:.0f} s")
    return netlist


# self-test

def damage_chains(chain_file, folder):
    lines = chain_file.read_text().splitlines(keepends=True)
    headers = [number for number, line in enumerate(lines) if line.startswith("chain ")]

    def line(chain, position):
        return headers[chain] + 1 + position

    def edit(number, **changes):
        position, name, sign = lines[number].split()
        values = {"position": position, "name": name, "sign": sign, **changes}
        return f"{values['position']} {values['name']} {values['sign']}\n"

    cases = []

    swapped = list(lines)
    first, second = line(3, 700), line(3, 701)
    swapped[first] = edit(first, name=lines[second].split()[1])
    swapped[second] = edit(second, name=lines[first].split()[1])
    cases.append(("chain 3 with positions 700 and 701 swapped", swapped, {3}))

    flipped = list(lines)
    sign = lines[line(5, 300)].split()[2]
    flipped[line(5, 300)] = edit(line(5, 300), sign="+" if sign == "-" else "-")
    cases.append(("chain 5 with the polarity of position 300 flipped", flipped, {5}))

    header = list(lines)
    polarity = {"inverted": "noninverted", "noninverted": "inverted"}
    fields = lines[headers[9]].split()
    header[headers[9]] = " ".join(fields[:6] + [polarity[fields[6]]]) + "\n"
    cases.append(("chain 9 with the scan_out polarity flipped", header, {9}))

    # the last flop leaves the file, and the header keeps to the polarity rule
    shortened = list(lines)
    fields = lines[headers[12]].split()
    length = int(fields[5]) - 1
    shortened[headers[12]] = " ".join(fields[:5] + [str(length), "inverted" if length % 2 else "noninverted"]) + "\n"
    del shortened[line(12, length)]
    cases.append(("chain 12 one flop shorter", shortened, {12}))

    unparsed = list(lines)
    unparsed[line(1, 40)] = edit(line(1, 40), sign="?")
    cases.append(("chain 1 with an unparsed line", unparsed, f"line {line(1, 40) + 1}:"))

    renamed = list(lines)
    renamed[line(14, 20)] = edit(line(14, 20), name=lines[line(14, 20)].split()[1] + "_missing")
    cases.append(("chain 14 with a flop missing from the netlist", renamed, "chain 14 position 20"))

    files = []
    for number, (title, content, expected) in enumerate(cases):
        path = folder / f"damaged_chains_{number}.txt"
        path.write_text("".join(content))
        files.append((title, path, expected))
    return files


def damage_netlist(netlist, chains, damaged):
    # SI of chain 6 position 700 moves to the net that feeds position 698, so
    # position 699 drops out of the chain
    text = netlist.read_text()

    def si_pin(name):
        block = re.search(re.escape(f"\\{name} ") + r"\s*\((.*?)\);", text, re.DOTALL)
        if block is None:
            raise CannotRun(f"{name} is not in {netlist}")
        pin = re.search(r"\.SI\(([^()]*)\)", block.group(1))
        if pin is None:
            raise CannotRun(f"{name} has no SI pin in {netlist}")
        return block.start(1) + pin.start(1), block.start(1) + pin.end(1), pin.group(1).strip()

    target = chains[6]["flops"][700]
    start, end, old_net = si_pin(target)
    _, _, new_net = si_pin(chains[6]["flops"][698])
    damaged.write_text(text[:start] + new_net + text[end:])
    return f"SI of {target} moved from {old_net} to {new_net}"


def self_test(design, chain_file, work):
    folder = work / "self_test"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    netlist = prepare(design, folder)
    chains = read_chains(chain_file)
    outcomes = []

    print("== good inputs, expected to pass")
    good = build(netlist, folder / "good")
    print(f"build: {good[2]:.0f} s")
    passed, failing = check(netlist, chain_file, folder / "good", good)
    outcomes.append(("good inputs", passed and not failing))

    cases = [(title, path, netlist, expected) for title, path, expected in damage_chains(chain_file, folder)]
    damaged = folder / "damaged_netlist.v"
    print(f"netlist damage: {damage_netlist(netlist, chains, damaged)}")
    cases.append(("netlist with chain 6 position 700 on another SI net", chain_file, damaged, {6}))

    for number, (title, path, case_netlist, expected) in enumerate(cases):
        print(f"== {title}, expected to fail")
        try:
            passed, failing = check(case_netlist, path, folder / f"case_{number}", None if case_netlist == damaged else good)
            caught = not passed and failing == expected
        except CannotRun as problem:
            print(f"scan_shift: FAIL, {problem}")
            caught = isinstance(expected, str) and expected in str(problem)
        outcomes.append((title, caught))

    print("== self-test")
    for title, correct in outcomes:
        print(f"{title}: {'as expected' if correct else 'NOT AS EXPECTED'}")
    correct = all(correct for _, correct in outcomes)
    print(f"scan_shift self-test: {'PASS' if correct else 'FAIL'}")
    return correct


def main():
    parser = argparse.ArgumentParser(description="Shift simulation of every scan chain of the gate-level netlist")
    parser.add_argument("design", nargs="?", type=Path, default=DATABASE, help="database (.odb) or netlist (.v)")
    parser.add_argument("chains", nargs="?", type=Path, default=CHAIN_FILE, help="chain file of the scan stitch")
    parser.add_argument("--self-test", action="store_true", help="also expect damaged copies of both inputs to fail")
    parser.add_argument("--work", type=Path, default=WORK, help="build folder")
    arguments = parser.parse_args()

    started = time.monotonic()
    try:
        if arguments.self_test:
            passed = self_test(arguments.design, arguments.chains, arguments.work)
        else:
            read_chains(arguments.chains)
            netlist = prepare(arguments.design, arguments.work)
            passed, _ = check(netlist, arguments.chains, arguments.work)
    except CannotRun as problem:
        print(f"scan_shift: FAIL, {problem}")
        passed = False
    print(f"total: {time.monotonic() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
