#!/usr/bin/env python3
"""Scan flush of a stitched database through an Icarus run of its netlist"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
REPO = Path(__file__).resolve().parent.parent
SHIFT_PERIOD_PS = 10000
CHAINS = 8


def fail(message):
    print(f"scan flush: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def run(command, log, **kwargs):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **kwargs)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"{command[0]} exited with {result.returncode} (see {log}):\n" + "\n".join(tail))


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 6:
            fail(f"bad line in {path}: {line}")
        chain, clock, length, inverting = int(fields[0]), fields[1], int(fields[2]), int(fields[3])
        chains[chain] = (clock, length, inverting)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} does not list chains 0 to {CHAINS - 1}")
    return chains


# Verilog keeps nets and instances in one name space. A net named like an
# instance is renamed for this netlist only, and reported.
def write_netlist(database, netlist, work):
    script = work / "write_netlist.tcl"
    script.write_text(f"""read_db {database}
set block [ord::get_db_block]
foreach net [$block getNets] {{
  if {{ [$block findInst [$net getName]] ne "NULL" }} {{
    puts "scan flush: net [$net getName] renamed, an instance has its name"
    $net rename "[$net getName]_net"
  }}
}}
write_verilog {netlist}

# each chain traced from scan_in through SI and QN to the scan_out buffer
set scan_flops 0
foreach inst [$block getInsts] {{
  if {{ [regexp {{^SDFH}} [[$inst getMaster] getName]] }} {{
    incr scan_flops
  }}
}}
puts "scan flush: scan flops $scan_flops"
for {{set chain 0}} {{$chain < {CHAINS}}} {{incr chain}} {{
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last none
  while {{ 1 }} {{
    set next {{}}
    foreach iterm [$net getITerms] {{
      if {{ [[$iterm getMTerm] getName] eq "SI" }} {{
        lappend next [$iterm getInst]
      }}
    }}
    if {{ [llength $next] != 1 }} {{
      break
    }}
    set last [lindex $next 0]
    incr length
    set net [[$last findITerm QN] getNet]
  }}
  set ends open
  foreach bterm [$net getBTerms] {{
    set ends [$bterm getName]
  }}
  foreach iterm [$net getITerms] {{
    if {{ [regexp {{^BUF}} [[[$iterm getInst] getMaster] getName]] && ![$iterm isOutputSignal] }} {{
      foreach bterm [[[[$iterm getInst] findITerm Y] getNet] getBTerms] {{
        set ends [$bterm getName]
      }}
    }}
  }}
  puts "scan flush: trace $chain $length [llength $next] $ends [expr {{$last eq "none" ? "none" : [$last getName]}}]"
}}
""")
    log = work / "write_netlist.log"
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", str(script)], log)
    traces = {}
    flops = None
    for line in log.read_text().splitlines():
        if line.startswith("scan flush: trace "):
            chain, length, branches, ends, last = line.split()[3:8]
            traces[int(chain)] = (int(length), int(branches), ends, last)
        elif line.startswith("scan flush: scan flops "):
            flops = int(line.split()[-1])
        elif line.startswith("scan flush:"):
            print(line)
    return traces, flops


# The database must hold the chains that the report gives: one SI on each
# link, each chain ending at its own scan_out, every scan flop in a chain,
# and no chain ending on a synchronizer's first stage.
def check_traces(traces, flops, chains):
    for chain, (clock, length, inverting) in sorted(chains.items()):
        traced, branches, ends, last = traces[chain]
        print(f"scan flush: chain {chain} traced {traced} flops to {ends}, last {last}")
        if traced != length:
            fail(f"chain {chain} has {traced} flops in the database and {length} in the report")
        if branches != 0 or ends != f"scan_out[{chain}]":
            fail(f"chain {chain} ends at {ends} after {traced} flops, with {branches} SI loads there")
        if re.search(r"/stage\\\[0\\\]\$|/stage_n\\\[\d+\\\]\$", last):
            fail(f"chain {chain} ends on synchronizer flop {last}")
    if sum(length for _, length, _ in chains.values()) != flops:
        fail(f"the chains hold {sum(length for _, length, _ in chains.values())} of {flops} scan flops")


# Liberty functions of every threshold flavour; the clock gates' statetable
# is not read, so they get a model of their own.
def write_cell_models(models):
    commands = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "OA", "SIMPLE"):
            commands.append(f"read_liberty -ignore_miss_func {LIB_DIR}/asap7sc7p5t_{group}_{vt}_TT_nldm_211120.lib.gz")
        commands.append(f"read_liberty -ignore_miss_func {LIB_DIR}/asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz")
        commands.append(f"read_liberty -ignore_miss_func {LIB_DIR}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    commands.append(f"write_verilog -noattr {models}.raw")
    run(["yosys", "-q", "-p", "; ".join(commands)], models.with_suffix(".log"),
        env=dict(os.environ, TMPDIR="/tmp"))

    # Registers update 1 ps after their edge, so that flops behind the clock
    # gate, whose edge comes a delta later, still take the old value.
    text = Path(f"{models}.raw").read_text()
    modules = re.split(r"(?m)^(?=module )", text)
    out = []
    for module in modules:
        if re.search(r"always @\(posedge CLK", module):
            module = module.replace(" <= ", " <= #1 ")
        out.append(module)
    models.write_text("".join(out))


def clock_gate_model(name):
    return f"""module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def netlist_ports(netlist, level):
    text = Path(netlist).read_text()
    if not re.search(rf"(?m)^module {re.escape(level)}\b", text):
        fail(f"no module {level} in {netlist}")
    ports = []
    for direction, width, name in re.findall(r"(?m)^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\\\w\[\]\.$]+)\s*;", text):
        ports.append((direction, width or "", name))
    used = set(re.findall(r"(?m)^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(", text)) - {"module"}
    return ports, used


def pattern(chain, length):
    bits = [0] * 16 + [1] + [0] * 16 + [1] * 16 + [0] + [1] * 16
    state = 0xACE1 ^ (chain * 0x1F35)
    for _ in range(length + 37):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


def write_bench(bench, level, ports, chains, work):
    declarations = []
    connections = []
    drives = []
    for direction, width, name in ports:
        if direction == "input":
            declarations.append(f"  reg {width} {name};")
            if name not in ("clk", "ring_clk", "scan_en", "scan_in"):
                drives.append(f"    {name} = 0;")
        else:
            declarations.append(f"  wire {width} {name};")
        connections.append(f"    .{name}({name})")
    names = {name for _, _, name in ports}
    for needed in ("clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
        if needed not in names:
            fail(f"{level} has no port {needed}")

    longest = 0
    checks = []
    for chain, (clock, length, inverting) in sorted(chains.items()):
        bits = pattern(chain, length)
        (work / f"pattern{chain}.mem").write_text("\n".join(str(b) for b in bits) + "\n")
        longest = max(longest, len(bits) + length)
        checks.append((chain, length, inverting % 2, len(bits)))

    lines = [f"`timescale 1ps/1ps", f"module scan_flush_tb;"]
    lines += declarations
    lines += [f"  {level} dut (", ",\n".join(connections), "  );", ""]
    for chain, length, parity, count in checks:
        lines.append(f"  reg pattern{chain} [0:{count - 1}];")
    lines += [
        "  integer edge_count;",
        "  integer errors [0:7];",
        "  integer compared [0:7];",
        "  integer chain;",
        "  integer index;",
        "",
        "  initial begin",
    ]
    for chain, _, _, _ in checks:
        lines.append(f'    $readmemb("{work}/pattern{chain}.mem", pattern{chain});')
    lines += drives
    lines += [
        "    clk = 0;",
        "    ring_clk = 0;",
        "    scan_en = 1;",
        "    scan_in = 0;",
        "    edge_count = 0;",
        "    for (chain = 0; chain < 8; chain = chain + 1) begin",
        "      errors[chain] = 0;",
        "      compared[chain] = 0;",
        "    end",
    ]
    for chain, _, _, count in checks:
        lines.append(f"    scan_in[{chain}] = pattern{chain}[0];")
    half = SHIFT_PERIOD_PS // 2
    lines += [
        f"    repeat ({longest + 2}) begin",
        f"      #{half};",
        "      clk = 1;",
        "      ring_clk = 1;",
        "      edge_count = edge_count + 1;",
        f"      #{half};",
        "      clk = 0;",
        "      ring_clk = 0;",
    ]
    # after edge e, scan_out holds the bit shifted in at edge e - length + 1
    for chain, length, parity, count in checks:
        lines += [
            f"      index = edge_count - {length};",
            f"      if (index >= 0 && index < {count}) begin",
            f"        compared[{chain}] = compared[{chain}] + 1;",
            f"        if (scan_out[{chain}] !== (pattern{chain}[index] ^ 1'b{parity})) begin",
            f"          if (errors[{chain}] < 5)",
            f'            $display("chain {chain}: bit %0d came out %b after edge %0d, expected %b", index, scan_out[{chain}], edge_count, pattern{chain}[index] ^ 1\'b{parity});',
            f"          errors[{chain}] = errors[{chain}] + 1;",
            "        end",
            "      end",
            f"      scan_in[{chain}] = edge_count < {count} ? pattern{chain}[edge_count] : 1'b0;",
        ]
    lines += ["    end"]
    for chain, length, parity, count in checks:
        lines.append(
            f'    $display("chain {chain} length {length} inversion {parity}: %0d of %0d bits wrong", errors[{chain}], compared[{chain}]);')
    lines += [
        '    $display("FLUSH DONE");',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    bench.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("database")
    parser.add_argument("chains")
    parser.add_argument("work")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)

    netlist = work / f"{args.level}_stitched.v"
    traces, flops = write_netlist(Path(args.database).resolve(), netlist, work)
    check_traces(traces, flops, chains)
    models = work / "cells.v"
    write_cell_models(models)
    ports, used = netlist_ports(netlist, args.level)

    # clock gates, SRAM models and empty physical cells
    known = set(re.findall(r"(?m)^module (\w+)", models.read_text()))
    extra = work / "extra_cells.v"
    sources = [str(netlist), str(models), str(extra)]
    text = []
    for cell in sorted(used - known - {args.level}):
        model = REPO / "tb/models" / f"{cell}.v"
        if cell.startswith("ICG"):
            text.append(clock_gate_model(cell))
        elif model.exists():
            sources.append(str(model))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            text.append(f"module {cell}; endmodule\n")
        else:
            fail(f"no model for cell {cell}")
    extra.write_text("".join(text))

    bench = work / "scan_flush_tb.v"
    write_bench(bench, args.level, ports, chains, work)
    simulation = work / "scan_flush.vvp"
    run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_flush_tb", str(bench)] + sources,
        work / "iverilog.log")
    log = work / "scan_flush.log"
    run(["vvp", "-n", str(simulation)], log)

    text = log.read_text()
    print(text, end="")
    if "FLUSH DONE" not in text:
        fail("simulation did not finish")
    results = re.findall(r"chain (\d) length (\d+) inversion \d: (\d+) of (\d+) bits wrong", text)
    if len(results) != CHAINS:
        fail("not every chain was checked")
    bad = [chain for chain, length, wrong, count in results if int(wrong) != 0 or int(count) == 0]
    if bad:
        fail(f"{args.level}: chains {', '.join(bad)} do not flush")
    print(f"scan flush: PASS: {args.level}, {CHAINS} chains")


if __name__ == "__main__":
    main()
