#!/usr/bin/env python3
# Shifts a random pattern through every chain of a stitched netlist in
# Verilator. With --break N, chain N's last flop has its scan input tied low in
# the simulated copy, and the run must then fail on that chain.
import argparse
import os
import re
import subprocess
import sys
import time

KIT = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7") + "/verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v"]
OWN_MODELS = ["sim/asap7_seq.v", "sim/ICGx1_ASAP7_75t_R.v", "sim/fakeram_256x64.v", "sim/fakeram_256x128.v",
              "sim/fakeregfile_128x64.v"]
SHIFT_PERIOD_NS = 10


def read_chains(path):
    chains = []
    with open(path) as report:
        next(report)
        for line in report:
            fields = line.split()
            if len(fields) >= 5:
                chains.append({"flops": int(fields[1]), "inverting": int(fields[3]),
                               "last": fields[4]})
    return chains


def write_cells(path):
    # The kit's files repeat their primitives, so each primitive and module is
    # kept once. The sequential cells and the clock gate come from the
    # project's own models.
    own = set()
    for name in OWN_MODELS:
        own.update(re.findall(r"^module\s+(\w+)", open(name).read(), re.M))
    seen = set()
    with open(path, "w") as out:
        for name in CELL_FILES:
            text = open(os.path.join(KIT, name)).read()
            for match in re.finditer(r"^(primitive|module)\s+(\w+).*?^end\1\b[^\n]*\n", text,
                                     re.M | re.S):
                if match.group(2) in seen or match.group(2) in own:
                    continue
                seen.add(match.group(2))
                out.write("`timescale 1ns/10ps\n`celldefine\n" + match.group(0) + "`endcelldefine\n")


def write_netlist(source, path, broken):
    # Only the RVT models exist: the other flavours share their function.
    text = open(source).read()
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\n", "", text, flags=re.M)
    if broken is not None:
        name = broken.replace("\\", "")
        start = text.find("\\" + name + " ")
        if start < 0:
            start = text.find(" " + name + " ")
        pin = text.find(".SI(", start)
        if start < 0 or pin < 0:
            sys.exit(f"FAIL: no scan input of {name} to break")
        end = text.find(")", pin)
        text = text[:pin] + ".SI(1'b0" + text[end:]
    open(path, "w").write(text)


def write_bench(chains, cycles, ports):
    longest = max(chain["flops"] for chain in chains)
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    inverting = "".join(str(chain["inverting"]) for chain in reversed(chains))
    count = len(chains)
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {longest + cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTING = {count}'b{inverting};

  logic scan_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES + 1];
  logic [CHAINS-1:0] seen [CYCLES + 1];
  logic [31:0] lfsr = 32'h1;
  int errors [CHAINS];

  sayama_txs dut (
    .clk_core(1'b0), .scan_clk(scan_clk), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in(scan_in), .scan_out(scan_out),
    .rst_core_n(1'b1), .rst_div2_n(1'b1), .rst_div4_n(1'b1), .div_align(1'b0),
{ports}
  );

  always #{SHIFT_PERIOD_NS / 2} scan_clk = ~scan_clk;

  // new bits at each falling edge, outputs read just before
  initial begin
    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin
      for (int bit_index = 0; bit_index < CHAINS; bit_index++) begin
        lfsr = {{lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]}};
        scan_in[bit_index] = lfsr[0];
      end
      sent[edge_count] = scan_in;
      @(posedge scan_clk);
      @(negedge scan_clk);
      seen[edge_count] = scan_out;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      for (int edge_count = LENGTH[chain]; edge_count <= CYCLES; edge_count++) begin
        if (seen[edge_count][chain] !== (sent[edge_count - LENGTH[chain] + 1][chain] ^ INVERTING[chain]))
          errors[chain]++;
      end
      $display("chain %0d length %0d bits %0d errors %0d %s", chain, LENGTH[chain],
               CYCLES - LENGTH[chain] + 1, errors[chain], errors[chain] ? "FAIL" : "PASS");
    end
    $finish;
  end
endmodule
"""
    return bench


def port_list(netlist):
    # every other input held low, every other output left open
    text = open(netlist).read()
    header = re.search(r"module\s+sayama_txs\s*\((.*?)\);(.*?)(?=^\s*wire|^\s*\w+_ASAP7)", text, re.S | re.M)
    declared = re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", header.group(2), re.M)
    driven = {"clk_core", "scan_clk", "test_mode", "scan_en", "scan_in", "scan_out",
              "rst_core_n", "rst_div2_n", "rst_div4_n", "div_align"}
    lines = []
    for direction, _, names in declared:
        for name in (n.strip() for n in names.split(",")):
            if name in driven:
                continue
            lines.append(f"    .{name}({'' if direction == 'output' else chr(39) + '0'})")
    return ",\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("build")
    parser.add_argument("--break", dest="broken_chain", type=int)
    parser.add_argument("--cycles", type=int, default=200)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if len(chains) != 16:
        sys.exit(f"FAIL: {len(chains)} chains in {args.chains}, 16 expected")
    os.makedirs(args.build, exist_ok=True)
    broken = None
    if args.broken_chain is not None:
        broken = chains[args.broken_chain]["last"]
    netlist = os.path.join(args.build, "netlist.v")
    write_netlist(args.netlist, netlist, broken)
    cells = os.path.join(args.build, "cells.v")
    write_cells(cells)
    bench = os.path.join(args.build, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(write_bench(chains, args.cycles, port_list(netlist)))

    start = time.time()
    build_log = os.path.join(args.build, "verilator_build.log")
    command = ["verilator", "--binary", "--timing", "-j", os.environ.get("THREADS", "8"),
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "scan_shift_tb", "--Mdir", os.path.join(args.build, "obj"),
               "-o", "scan_shift_tb", bench, netlist, cells] + OWN_MODELS
    with open(build_log, "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT):
            sys.exit(f"FAIL: Verilator build, see {build_log}")
    built = time.time()
    run = subprocess.run([os.path.join(args.build, "obj", "scan_shift_tb"), "+verilator+rand+reset+2"],
                         capture_output=True, text=True)
    open(os.path.join(args.build, "run.log"), "w").write(run.stdout + run.stderr)
    results = re.findall(r"^chain (\d+) length (\d+) bits (\d+) errors (\d+) (PASS|FAIL)$", run.stdout, re.M)
    for result in results:
        print(" ".join(result))
    failed = [r for r in results if r[4] != "PASS"]
    print(f"build {built - start:.0f} s, run {time.time() - built:.0f} s")
    if run.returncode or len(results) != len(chains) or failed:
        print(f"FAIL: {len(failed)} of {len(chains)} chains do not shift intact"
              + ("" if len(results) == len(chains) else f", {len(results)} reported"))
        return 1
    print(f"PASS: all {len(chains)} chains shift intact")
    return 0


if __name__ == "__main__":
    sys.exit(main())
