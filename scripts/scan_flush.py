#!/usr/bin/env python3
"""Scan flush of a stitched level, or of the whole engine from the top, in a simulation of its netlist"""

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
TOP = "gimli_lpm"
TOP_PARTITIONS = [("u_dispatch", "dispatch")] + [(f"u_walker{index}", "walker") for index in range(4)]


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
    if not Path(path).is_file():
        fail(f"no chain report {path}")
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
#
# Each chain is traced from its scan_in port to its scan_out port. Repair may
# have buffered a scan net, so a link runs through buffers and inverters and
# the inverters are counted. At the top, a partition's scan_in[k] pin is
# passed to its scan_out[k] pin and reported, and the partition's own chain
# is traced in its own database.
TRACE_SCRIPT = """read_db {database}
set block [ord::get_db_block]
foreach net [$block getNets] {{
  if {{ [$block findInst [$net getName]] ne "NULL" }} {{
    puts "scan flush: net [$net getName] renamed, an instance has its name"
    $net rename "[$net getName]_net"
  }}
}}
write_verilog {netlist}

proc repeater {{ master }} {{
  return [regexp {{^(BUF|HB|CKBUF|INV|CKINV)}} [$master getName]]
}}

proc partition {{ master }} {{
  return [expr {{[$master findMTerm "scan_in\\[0\\]"] ne "NULL"}}]
}}

# SI pins, partition scan_in pins and scan_out ports on a net, through
# repeaters, each with the inverters passed
proc scan_stops {{ start }} {{
  set stops {{}}
  set pending [list [list $start 0]]
  set seen [dict create]
  while {{ [llength $pending] > 0 }} {{
    set pending [lassign $pending item]
    lassign $item net inversions
    if {{ [dict exists $seen $net] }} {{
      continue
    }}
    dict set seen $net 1
    foreach bterm [$net getBTerms] {{
      if {{ [$bterm getIoType] eq "OUTPUT" && [string match {{scan_out\\[*}} [$bterm getName]] }} {{
        lappend stops [list port [$bterm getName] $inversions]
      }}
    }}
    foreach iterm [$net getITerms] {{
      if {{ [$iterm isOutputSignal] }} {{
        continue
      }}
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {{ $pin eq "SI" }} {{
        lappend stops [list flop $inst $inversions]
      }} elseif {{ [partition $master] && [string match {{scan_in\\[*}} $pin] }} {{
        lappend stops [list partition $iterm $inversions]
      }} elseif {{ [repeater $master] }} {{
        set inverting [regexp {{^(INV|CKINV)}} [$master getName]]
        foreach output [$inst getITerms] {{
          if {{ [$output isOutputSignal] && [$output getNet] ne "NULL" }} {{
            lappend pending [list [$output getNet] [expr {{$inversions + $inverting}}]]
          }}
        }}
      }}
    }}
  }}
  return $stops
}}

set scan_flops 0
foreach inst [$block getInsts] {{
  if {{ [regexp {{^SDFH}} [[$inst getMaster] getName]] }} {{
    incr scan_flops
  }}
}}
puts "scan flush: scan flops $scan_flops"

for {{set chain 0}} {{$chain < {chains}}} {{incr chain}} {{
  set net [[$block findBTerm "scan_in\\[$chain\\]"] getNet]
  set length 0
  set inversions 0
  set last none
  set visited [dict create]
  while {{ 1 }} {{
    set stops [scan_stops $net]
    set flops {{}}
    set others {{}}
    foreach stop $stops {{
      if {{ [lindex $stop 0] eq "flop" }} {{
        lappend flops $stop
      }} else {{
        lappend others $stop
      }}
    }}

    # next flop
    if {{ [llength $flops] == 1 && [llength $others] == 0 }} {{
      lassign [lindex $flops 0] kind inst passed
      if {{ [dict exists $visited [$inst getName]] }} {{
        set stops [list [list loop [$inst getName] 0]]
        break
      }}
      dict set visited [$inst getName] 1
      set last [$inst getName]
      incr length
      incr inversions [expr {{$passed + 1}}]
      set net [[$inst findITerm QN] getNet]
      if {{ $net eq "NULL" }} {{
        set stops {{}}
        break
      }}
      continue
    }}

    # through a partition, from its scan_in[k] to its scan_out[k]
    if {{ [llength $flops] == 0 && [llength $others] == 1 && [lindex $others 0 0] eq "partition" }} {{
      lassign [lindex $others 0] kind iterm passed
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {{ $pin ne "scan_in\\[$chain\\]" || [dict exists $visited [$inst getName]] }} {{
        break
      }}
      dict set visited [$inst getName] 1
      incr inversions $passed
      puts "scan flush: enters $chain [$inst getName] [[$inst getMaster] getName] $length $inversions"
      set out [$inst findITerm "scan_out\\[$chain\\]"]
      if {{ $out eq "NULL" || [$out getNet] eq "NULL" }} {{
        set stops {{}}
        break
      }}
      set net [$out getNet]
      continue
    }}
    break
  }}

  # what the chain ends on
  set ends {{}}
  foreach stop $stops {{
    lassign $stop kind object passed
    if {{ $kind eq "port" }} {{
      lappend ends $object
      if {{ [llength $stops] == 1 }} {{
        incr inversions $passed
      }}
    }} elseif {{ $kind eq "partition" }} {{
      lappend ends "[[$object getInst] getName]/[[$object getMTerm] getName]"
    }} elseif {{ $kind eq "loop" }} {{
      lappend ends "loop_at_$object"
    }}
  }}
  if {{ [llength $ends] == 0 }} {{
    set ends open
  }}
  set branches 0
  foreach stop $stops {{
    if {{ [lindex $stop 0] eq "flop" }} {{
      incr branches
    }}
  }}
  puts "scan flush: trace $chain $length $inversions $branches [join $ends ,] $last"
}}
"""


def trace_job(database, netlist, work, name, threads):
    script = work / f"{name}.tcl"
    script.write_text(TRACE_SCRIPT.format(database=database, netlist=netlist, chains=CHAINS))
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), str(script)]
    return command, work / f"{name}.log"


def read_traces(log, label=""):
    traces = {}
    flops = None
    for line in log.read_text().splitlines():
        if line.startswith("scan flush: trace "):
            chain, length, inversions, branches, ends, last = line.split()[3:9]
            traces.setdefault(int(chain), {"partitions": []}).update(
                length=int(length), inversions=int(inversions), branches=int(branches), ends=ends, last=last)
        elif line.startswith("scan flush: enters "):
            chain, instance, master, before, inversions = line.split()[3:8]
            traces.setdefault(int(chain), {"partitions": []})["partitions"].append(
                (instance, master, int(before), int(inversions)))
        elif line.startswith("scan flush: scan flops "):
            flops = int(line.split()[-1])
        elif line.startswith("scan flush:"):
            print(f"{line} ({label})" if label else line)
    if flops is None or sorted(traces) != list(range(CHAINS)):
        fail(f"no complete trace in {log}")
    return traces, flops


def write_netlist(database, netlist, work):
    command, log = trace_job(database, netlist, work, "write_netlist", 4)
    run(command, log)
    return read_traces(log)


def start_jobs(jobs):
    started = []
    for command, log in jobs:
        out = open(log, "w")
        started.append((command, log, out, subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)))
    return started


def wait_jobs(started):
    failed = []
    for command, log, out, process in started:
        process.wait()
        out.close()
        if process.returncode != 0:
            failed.append((command, log, process.returncode))
    for command, log, returncode in failed:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"{command[0]} exited with {returncode} (see {log}):\n" + "\n".join(tail))


# The database must hold the chains that the report gives: one SI on each
# link, each chain ending at its own scan_out, every scan flop in a chain,
# no chain ending on a synchronizer's first stage, and as many inversions
# (mod 2) as the report gives.
def check_traces(traces, flops, chains, label=""):
    where = f"{label} " if label else ""
    for chain, (clock, length, inverting) in sorted(chains.items()):
        trace = traces[chain]
        traced, branches, ends, last = trace["length"], trace["branches"], trace["ends"], trace["last"]
        print(f"scan flush: {where}chain {chain} traced {traced} flops to {ends}, last {last}")
        if traced != length:
            fail(f"{where}chain {chain} has {traced} flops in the database and {length} in the report")
        if branches != 0 or ends != f"scan_out[{chain}]" or trace["partitions"]:
            fail(f"{where}chain {chain} ends at {ends} after {traced} flops, with {branches} SI loads there")
        if re.search(r"/stage\\\[0\\\]\$|/stage_n\\\[\d+\\\]\$", last):
            fail(f"{where}chain {chain} ends on synchronizer flop {last}")
        if trace["inversions"] % 2 != inverting % 2:
            fail(f"{where}chain {chain} inverts {trace['inversions']} times in the database, "
                 f"{inverting} in the report")
    if sum(length for _, length, _ in chains.values()) != flops:
        fail(f"{where}the chains hold {sum(length for _, length, _ in chains.values())} of {flops} scan flops")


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


def cell_sources(netlists, models, extra):
    known = set(re.findall(r"(?m)^module (\w+)", models.read_text())) | set(netlists)
    used = set()
    for level, netlist in netlists.items():
        used |= netlist_ports(netlist, level)[1]

    # clock gates, SRAM models and empty physical cells
    sources = [str(netlist) for netlist in netlists.values()] + [str(extra)]
    text = []
    for cell in sorted(used - known):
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
    return sources


def simulate(level, netlist, models, sources, chains, work, simulator):
    ports, _ = netlist_ports(netlist, level)
    bench = work / "scan_flush_tb.v"
    write_bench(bench, level, ports, chains, work)
    log = work / "scan_flush.log"
    if simulator == "icarus":
        simulation = work / "scan_flush.vvp"
        run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_flush_tb", str(bench), str(models)] + sources,
            work / "iverilog.log")
        run(["vvp", "-n", str(simulation)], log)
    else:
        # Verilator settles the gated clock before any register takes its
        # edge, so it reads the cell models without the 1 ps delay. The C++
        # is built unoptimized: on the whole engine the build takes under a
        # minute instead of four, and the run only a few seconds longer.
        build = work / "verilator"
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_flush_tb",
             "--verilate-jobs", "4", "--build-jobs", "4", "--Mdir", str(build), "-o", "scan_flush",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             str(bench), f"{models}.raw"] + sources, work / "verilator.log")
        run([str(build / "scan_flush"), "+verilator+rand+reset+2"], log)

    text = log.read_text()
    print(text, end="")
    if "FLUSH DONE" not in text:
        fail("simulation did not finish")
    results = re.findall(r"chain (\d) length (\d+) inversion \d: (\d+) of (\d+) bits wrong", text)
    if len(results) != CHAINS:
        fail("not every chain was checked")
    bad = [chain for chain, length, wrong, count in results if int(wrong) != 0 or int(count) == 0]
    if bad:
        fail(f"{level}: chains {', '.join(bad)} do not flush")
    print(f"scan flush: PASS: {level}, {CHAINS} chains")


def flush_partition(args, work):
    chains = read_chains(args.chains)
    netlist = work / f"{args.level}_stitched.v"
    traces, flops = write_netlist(Path(args.database).resolve(), netlist, work)
    check_traces(traces, flops, chains)
    models = work / "cells.v"
    write_cell_models(models)
    sources = cell_sources({args.level: netlist}, models, work / "extra_cells.v")
    simulate(args.level, netlist, models, sources, chains, work, args.simulator or "icarus")


# A partition's newest stage database that is not older than its
# placement, since the later stages are rerun after a new placement
def default_database(level):
    build = REPO / "build" / level
    place = build / "place.odb"
    for stage in ("final", "route", "cts"):
        database = build / f"{stage}.odb"
        if database.exists() and place.exists() and database.stat().st_mtime >= place.stat().st_mtime:
            return database
    return place


# The top's chain k runs from its scan_in[k] port through the partitions in
# this order, then the top's own flops, to its scan_out[k] port.
def check_top_traces(traces, flops, chains, partition_chains):
    for chain, (clock, length, inverting) in sorted(chains.items()):
        trace = traces[chain]
        passed = [instance for instance, _, _, _ in trace["partitions"]]
        print(f"scan flush: top chain {chain} traced {trace['length']} flops, then {' '.join(passed) or 'no partition'}, "
              f"to {trace['ends']}")
        if passed != [instance for instance, _ in TOP_PARTITIONS]:
            fail(f"top chain {chain} passes {' '.join(passed) or 'no partition'}, "
                 f"not {' '.join(instance for instance, _ in TOP_PARTITIONS)}")
        for (instance, master, before, _), (_, level) in zip(trace["partitions"], TOP_PARTITIONS):
            if master != level:
                fail(f"top chain {chain}: {instance} is a {master}, not a {level}")
            if before != 0:
                fail(f"top chain {chain} has {before} top flops ahead of {instance}, none in the order")
            if partition_chains[level][chain][0] != clock:
                fail(f"top chain {chain} is clocked by {clock}, {instance}'s by {partition_chains[level][chain][0]}")
        if trace["length"] != length:
            fail(f"top chain {chain} has {trace['length']} top flops in the database and {length} in the report")
        if trace["branches"] != 0 or trace["ends"] != f"scan_out[{chain}]":
            fail(f"top chain {chain} ends at {trace['ends']} after {trace['length']} top flops, "
                 f"with {trace['branches']} SI loads there")
        if trace["inversions"] % 2 != inverting % 2:
            fail(f"top chain {chain} inverts {trace['inversions']} times in the top, {inverting} in the report")
        if length and re.search(r"/stage\\\[0\\\]\$|/stage_n\\\[\d+\\\]\$", trace["last"]):
            fail(f"top chain {chain} leaves the top on synchronizer flop {trace['last']}")
    if sum(length for _, length, _ in chains.values()) != flops:
        fail(f"the top's chains hold {sum(length for _, length, _ in chains.values())} of {flops} scan flops")


def flush_top(args, work):
    chains = read_chains(args.chains)
    levels = sorted({level for _, level in TOP_PARTITIONS})
    databases = {}
    partition_chains = {}
    for level in levels:
        database = getattr(args, f"{level}_db") or os.environ.get(f"SCAN_FLUSH_{level.upper()}_DB") \
            or default_database(level)
        report = getattr(args, f"{level}_chains") or os.environ.get(f"SCAN_FLUSH_{level.upper()}_CHAINS") \
            or REPO / "build" / level / "reports/scan_chains.txt"
        if not Path(database).exists():
            fail(f"no {level} database {database}")
        databases[level] = Path(database).resolve()
        partition_chains[level] = read_chains(report)
        print(f"scan flush: {level} from {databases[level]} and {report}")

    # netlists and traces side by side, one thread each, beside the cell models
    models = work / "cells.v"
    netlists = {args.level: work / f"{args.level}_stitched.v"}
    jobs = [trace_job(Path(args.database).resolve(), netlists[args.level], work, f"trace_{args.level}", 1)]
    for level in levels:
        netlists[level] = work / f"{level}.v"
        jobs.append(trace_job(databases[level], netlists[level], work, f"trace_{level}", 1))
    started = start_jobs(jobs)
    write_cell_models(models)
    wait_jobs(started)

    for level in levels:
        traces, flops = read_traces(work / f"trace_{level}.log", level)
        check_traces(traces, flops, partition_chains[level], level)
    traces, flops = read_traces(work / f"trace_{args.level}.log", args.level)
    check_top_traces(traces, flops, chains, partition_chains)

    # the whole chain, one partition after another
    whole = {}
    for chain, (clock, length, inverting) in chains.items():
        for _, level in TOP_PARTITIONS:
            length += partition_chains[level][chain][1]
            inverting += partition_chains[level][chain][2]
        whole[chain] = (clock, length, inverting)
        print(f"scan flush: whole chain {chain} of {length} flops, {inverting} inversions")

    sources = cell_sources(netlists, models, work / "extra_cells.v")
    simulate(args.level, netlists[args.level], models, sources, whole, work, args.simulator or "verilator")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("database")
    parser.add_argument("chains")
    parser.add_argument("work")
    for level in sorted({level for _, level in TOP_PARTITIONS}):
        parser.add_argument(f"--{level}-db", help=f"top only: {level} database (SCAN_FLUSH_{level.upper()}_DB, "
                            f"else the last of build/{level}/final, route or cts.odb not older than place.odb, "
                            "else place.odb)")
        parser.add_argument(f"--{level}-chains", help=f"top only: {level} chain report "
                            f"(SCAN_FLUSH_{level.upper()}_CHAINS, else build/{level}/reports/scan_chains.txt)")
    parser.add_argument("--simulator", choices=("icarus", "verilator"),
                        help="icarus for a partition, verilator for the top unless given")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.level == TOP:
        flush_top(args, work)
    else:
        flush_partition(args, work)


if __name__ == "__main__":
    main()
