#!/usr/bin/env python3
"""Candidate DAC lane chains in the static timer, with a routed layout's wires.

Usage: lane_model.py --timer "COMMAND" --out DIR [--set NAME] [--only TEXT] [--paths]
"""

import argparse
import csv
import itertools
import os
import subprocess
import sys

LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_GROUPS = {
    "SS": ("SS", "211120", "220122", "220123"),
    "TT": ("TT", "211120", "220122", "220123"),
    "FF": ("FF", "211120", "220122", "220123"),
}


def libraries(corner):
    tag, combinational, invbuf, sequential = LIB_GROUPS[corner]
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files.append(f"asap7sc7p5t_AO_{vt}_{tag}_nldm_{combinational}.lib.gz")
        files.append(f"asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_{invbuf}.lib.gz")
        files.append(f"asap7sc7p5t_OA_{vt}_{tag}_nldm_{combinational}.lib.gz")
        files.append(f"asap7sc7p5t_SEQ_{vt}_{tag}_nldm_{sequential}.lib")
        files.append(f"asap7sc7p5t_SIMPLE_{vt}_{tag}_nldm_{combinational}.lib.gz")
    paths = [os.path.join(LIB_DIR, name) for name in files]
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"lane_model: missing Liberty file {path}")
    return paths


# Layout figures of run xor_lanes (group q, from the sign-off reports at each
# corner): the slew into the leaf buffer (late, early), the leaf net's wire
# capacitance beyond the modelled pins, the raw wire delays from the leaf
# buffer to the farthest and nearest lane flop and to the clock lane's flop,
# and the wire capacitance of each lane net. Capacitances in fF, times in ps.
LAYOUT = {
    "leaf_slew": {"SS": (16.6, 15.2), "TT": (9.8, 9.8), "FF": (7.9, 7.9)},
    "leaf_cell": "BUFx12f_ASAP7_75t_L",
    "leaf_lane_sinks": 32,      # lane flops on the leaf net, of the modelled master
    "leaf_other_sinks": 17,     # hold and reset flops on the leaf net
    "leaf_other_cap": 0.50,     # clock pin of each of those
    "pin_cap_range": 0.14,      # early clock pin capacitance below the late, each sink
    "leaf_wire": 4.9,           # wire of the leaf net
    "lane_leaf_wire": (4.67, 0.53),   # raw delay to the farthest and nearest lane flop
    "clock_leaf_wire": 0.53,          # raw delay to the clock lane's flop
    "qn_wire": 0.08,
    "gate_wire": 0.09,
    "pin_wire": 0.22,
    "pin_wire_delay": 1.05,
    "pin_load": 10.0,
    "tap_cell": "BUFx2_ASAP7_75t_R",
}

# Rise and fall flops on leaves of their own, each with half the lane flops
# and none of the hold and reset flops.
SPLIT_LAYOUT = {"leaf_lane_sinks": 64, "leaf_other_sinks": 0, "leaf_wire": 5.0, "split_leaves": True}

PATHS = False


class Candidate:
    """One lane structure. kind is 'xor' (a two-input gate of the rise and
    fall flops), 'aoi' (a two-pair gate of the rise and fall flops and their
    complementary twins) or 'two_stage' (a two-input gate of each rail pair
    and a second one of the two, gate being the pair of cells). rails maps
    the rails to gate pins; for 'xor' {'rise': 'B', 'fall': 'A'}, for 'aoi'
    {'rise': 'A1', 'rise_n': 'B1', 'fall': 'A2', 'fall_n': 'B2'}. stage is an
    optional cell between the gate and the pin buffer; out is the pin buffer
    or None. The pin's polarity does not enter the timing, and a structure
    whose lane comes out inverted is set right by exchanging the fall flop
    with its twin."""

    def __init__(self, name, kind, gate, rails, rise_flop, fall_flop, out, stage=None, layout=None,
                 clock_out=None, clock_stage=None):
        self.name = name
        self.clock_out = clock_out or out
        self.clock_stage = clock_stage if clock_out else stage
        self.kind = kind
        self.gate = gate
        self.rails = rails
        self.rise_flop = rise_flop
        self.fall_flop = fall_flop
        self.out = out
        self.stage = stage
        self.layout = dict(LAYOUT)
        if layout:
            self.layout.update(layout)

    def leaf(self, rail):
        """Leaf net of a rail: one for all, or one for each clock edge."""
        if not self.layout.get("split_leaves"):
            return "leaf"
        return "leafr" if rail.startswith("rise") else "leaff"

    def leaves(self):
        return ["leafr", "leaff"] if self.layout.get("split_leaves") else ["leaf"]

    def flops(self):
        for rail in self.rails:
            yield rail, self.rise_flop if rail.startswith("rise") else self.fall_flop


def lane_netlist(g, lane, cand, port):
    """Verilog of one lane (data or clock) of group g."""
    lines = []
    p = f"g{g}_{lane}"
    for rail, flop in cand.flops():
        lines.append(f"  {flop} {p}_{rail} (.CLK(g{g}_{cand.leaf(rail)}), .D(tie), .SE(tie), .SI(tie), .QN({p}_{rail}_qn));")
        lines.append(f"  {cand.layout['tap_cell']} {p}_{rail}_tap (.A({p}_{rail}_qn), .Y());")
    if cand.kind == "two_stage":
        # Two first-stage gates, one of each rail pair, and a second stage
        first, second = cand.gate
        for pair, rails in (("1", ("rise", "fall")), ("2", ("rise_n", "fall_n"))):
            pins = ", ".join(f".{cand.rails[rail]}({p}_{rail}_qn)" for rail in rails)
            lines.append(f"  {first} {p}_pair{pair} ({pins}, .Y({p}_p{pair}));")
        lines.append(f"  {second} {p}_gate (.A({p}_p1), .B({p}_p2), .Y({p}_g));")
    else:
        pins = ", ".join(f".{pin}({p}_{rail}_qn)" for rail, pin in cand.rails.items())
        lines.append(f"  {cand.gate} {p}_gate ({pins}, .Y({p}_g));")
    node = f"{p}_g"
    stage = cand.clock_stage if lane == "c" else cand.stage
    out = cand.clock_out if lane == "c" else cand.out
    if stage:
        lines.append(f"  {stage} {p}_stage (.A({node}), .Y({p}_s));")
        node = f"{p}_s"
    if out:
        lines.append(f"  {out} {p}_out (.A({node}), .Y({port}));")
    else:
        lines.append(f"  assign {port} = {node};")
    return lines


# Every candidate is a group of its own in one netlist: a leaf buffer (or one
# for each clock edge), a data lane and the forwarded clock lane of the same
# cells, each with its own clock port, so that the timer reads them all in one
# session a corner.
def write_netlist(path, candidates):
    ports = ["core_clk", "tie"]
    body = []
    for g, cand in enumerate(candidates):
        ports += [f"ck_{g}", f"d_{g}"]
        for leaf in cand.leaves():
            body.append(f"  {cand.layout['leaf_cell']} g{g}_{leaf}_buf (.A(core_clk), .Y(g{g}_{leaf}));")
        body += lane_netlist(g, "c", cand, f"ck_{g}")
        body += lane_netlist(g, "d", cand, f"d_{g}")
    inputs = "  input core_clk, tie;"
    outputs = "  output " + ", ".join(ports[2:]) + ";"
    with open(path, "w") as f:
        f.write("// Generated by flow/lane_model.py: candidate DAC lane chains\n")
        f.write(f"module lane_model ({', '.join(ports)});\n{inputs}\n{outputs}\n")
        f.write("\n".join(body) + "\nendmodule\n")


def write_script(path, netlist, corner, candidates, results):
    t = []
    t.append("# Generated by flow/lane_model.py")
    t.append("suppress_message STA 1212")
    for lib in libraries(corner):
        t.append(f"read_liberty {lib}")
    lef = os.path.join(os.path.dirname(LIB_DIR), "..", "lef")
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
        t.append(f"read_lef {os.path.normpath(os.path.join(lef, name))}")
    t.append(f"read_verilog {netlist}")
    t.append("link_design lane_model")
    t.append("create_clock -name core_clk -period 1000 [get_ports core_clk]")
    late, early = candidates[0].layout["leaf_slew"][corner]
    t.append(f"set_input_transition -max {late} [get_ports core_clk]")
    t.append(f"set_input_transition -min {early} [get_ports core_clk]")
    t.append("set_timing_derate -early -cell_delay 0.95")
    t.append("set_timing_derate -late -cell_delay 1.05")
    t.append("set_timing_derate -early -net_delay 0.95")
    t.append("set_timing_derate -late -net_delay 1.05")
    t.append("set_clock_uncertainty -setup 30 [get_clocks core_clk]")
    t.append("set_clock_uncertainty -hold 10 [get_clocks core_clk]")
    for g, cand in enumerate(candidates):
        lay = cand.layout
        clock = f"fwd_{g}"
        t.append(f"create_generated_clock -name {clock} -source [get_ports core_clk] -edges {{1 2 3}} [get_ports ck_{g}]")
        t.append(f"set_clock_uncertainty -setup 10 [get_clocks {clock}]")
        t.append(f"set_clock_uncertainty -hold 10 [get_clocks {clock}]")
        # Loads
        for lane in ("c", "d"):
            p = f"g{g}_{lane}"
            for rail in cand.rails:
                wire = lay.get("qn_wire_twin", lay["qn_wire"]) if rail.endswith("_n") else lay["qn_wire"]
                t.append(f"set_load {wire} [get_nets {p}_{rail}_qn]")
            stage = cand.clock_stage if lane == "c" else cand.stage
            out = cand.clock_out if lane == "c" else cand.out
            if out:
                t.append(f"set_load {lay['gate_wire']} [get_nets {p}_{'s' if stage else 'g'}]")
            if cand.kind == "two_stage":
                t.append(f"set_load {lay.get('pair_wire', lay['gate_wire'])} [get_nets {p}_p1]")
                t.append(f"set_load {lay.get('twin_pair_wire', lay['gate_wire'])} [get_nets {p}_p2]")
        for port in (f"ck_{g}", f"d_{g}"):
            t.append(f"set_load {lay['pin_load'] + lay['pin_wire']} [get_ports {port}]")
        # Leaf net: the other sinks and the wire as one load
        for leaf in cand.leaves():
            rails = [rail for rail in cand.rails if cand.leaf(rail) == leaf]
            modelled = 2 * len(rails)
            sinks = lay["leaf_lane_sinks"] // len(cand.leaves())
            t.append(f"set cap [get_property [get_lib_pins */[get_property [get_cells g{g}_d_{rails[0]}] ref_name]/CLK] capacitance]")
            t.append(f"set late [expr {{{lay['leaf_wire']} + ({sinks} - {modelled}) * $cap"
                     f" + {lay['leaf_other_sinks']} * {lay['leaf_other_cap']}}}]")
            others = sinks - modelled + lay["leaf_other_sinks"]
            t.append(f"set_load -max $late [get_nets g{g}_{leaf}]")
            t.append(f"set_load -min [expr {{$late - {others} * {lay['pin_cap_range']}}}] [get_nets g{g}_{leaf}]")
            far, near = lay["lane_leaf_wire"]
            for rail in rails:
                t.append(f"set_assigned_delay -net -max -from [get_pins g{g}_{leaf}_buf/Y] -to [get_pins g{g}_d_{rail}/CLK] {far}")
                t.append(f"set_assigned_delay -net -min -from [get_pins g{g}_{leaf}_buf/Y] -to [get_pins g{g}_d_{rail}/CLK] {near}")
                t.append(f"set_assigned_delay -net -from [get_pins g{g}_{leaf}_buf/Y] -to [get_pins g{g}_c_{rail}/CLK] {lay['clock_leaf_wire']}")
        for lane, port in (("c", f"ck_{g}"), ("d", f"d_{g}")):
            if (cand.clock_out if lane == "c" else cand.out):
                t.append(f"set_assigned_delay -net -from [get_pins g{g}_{lane}_out/Y] -to [get_ports {port}] {lay['pin_wire_delay']}")
        t.append(f"set_output_delay -clock {clock} -max -30 [get_ports d_{g}]")
        t.append(f"set_output_delay -clock {clock} -min 30 [get_ports d_{g}]")
        t.append(f"set_output_delay -clock {clock} -clock_fall -max -30 -add_delay [get_ports d_{g}]")
        t.append(f"set_output_delay -clock {clock} -clock_fall -min 30 -add_delay [get_ports d_{g}]")
        t.append(f"set_multicycle_path -setup 0 -rise_from [get_clocks core_clk] -rise_to [get_clocks {clock}]")
        t.append(f"set_multicycle_path -hold -1 -rise_from [get_clocks core_clk] -rise_to [get_clocks {clock}]")
        t.append(f"set_multicycle_path -setup 0 -fall_from [get_clocks core_clk] -fall_to [get_clocks {clock}]")
        t.append(f"set_multicycle_path -hold -1 -fall_from [get_clocks core_clk] -fall_to [get_clocks {clock}]")
    t.append("set_propagated_clock [all_clocks]")
    t.append(f"set out [open {results} w]")
    t.append("""proc ps {value} { format %.2f [expr {$value}] }
proc worst {g kind} {
  set paths [find_timing_paths -to [get_ports d_$g] -path_delay $kind -group_path_count 8 -endpoint_path_count 8 -unique_paths_to_endpoint]
  set best {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$best eq {} || $slack < $best} { set best $slack }
  }
  return $best
}""")
    for g, cand in enumerate(candidates):
        t.append(f"puts $out \"{cand.name}\\t{corner}\\t[ps [worst {g} max]]\\t[ps [worst {g} min]]\"")
    if PATHS:
        for g, cand in enumerate(candidates):
            for kind in ("max", "min"):
                t.append(f"puts \"### {cand.name} {corner} {kind}\"")
                t.append(f"report_checks -to [get_ports d_{g}] -path_delay {kind} -fields {{cap slew}} -digits 2 -format full_clock_expanded")
    t.append("close $out")
    with open(path, "w") as f:
        f.write("\n".join(t) + "\n")


def run(candidates, corners, out, timer):
    """Times the candidates, in one netlist for each set of leaf slews."""
    batches = {}
    for cand in candidates:
        batches.setdefault(repr(cand.layout["leaf_slew"]), []).append(cand)
    table = {}
    for number, batch in enumerate(batches.values()):
        folder = out if len(batches) == 1 else os.path.join(out, f"batch{number}")
        table.update(run_batch(batch, corners, folder, timer))
    return table


def run_batch(candidates, corners, out, timer):
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, "lane_model.v")
    write_netlist(netlist, candidates)
    procs = []
    for corner in corners:
        script = os.path.join(out, f"lane_model_{corner}.tcl")
        results = os.path.join(out, f"results_{corner}.tsv")
        if os.path.exists(results):
            os.remove(results)
        write_script(script, netlist, corner, candidates, results)
        log = open(os.path.join(out, f"lane_model_{corner}.log"), "w")
        procs.append((corner, results, subprocess.Popen(timer.split() + [script], stdout=log, stderr=subprocess.STDOUT)))
    table = {}
    for corner, results, proc in procs:
        if proc.wait() != 0 or not os.path.exists(results):
            sys.exit(f"lane_model: the timer failed at {corner}, see {out}/lane_model_{corner}.log")
        with open(results) as f:
            for row in csv.reader(f, delimiter="\t"):
                name, corner_, setup, hold = row
                if setup == "" or hold == "":
                    sys.exit(f"lane_model: no timed path for {name} at {corner_}")
                table[(name, corner_)] = (float(setup), float(hold))
    return table


def xor_lanes():
    """The lane chain of run xor_lanes."""
    return Candidate("xor_lanes", "xor", "XOR2x2_ASAP7_75t_SL", {"rise": "B", "fall": "A"},
                     "SDFHx4_ASAP7_75t_SL", "SDFLx4_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL")


def nor_lanes():
    """The lane chain of run nor_lanes, with that layout's figures."""
    return Candidate("nor_lanes", "two_stage", ("NOR2x2_ASAP7_75t_SL", "NOR2x1p5_ASAP7_75t_SL"),
                     {"rise": "B", "fall": "A", "rise_n": "B", "fall_n": "A"},
                     "SDFHx4_ASAP7_75t_SL", "SDFLx4_ASAP7_75t_SL", "BUFx6f_ASAP7_75t_SL",
                     layout=NOR_LANES_LAYOUT)


# Layout figures of run nor_lanes (group q, from its sign-off reports): the
# main flops' outputs and the main pair's output run longer than the twins'.
NOR_LANES_LAYOUT = dict(
    SPLIT_LAYOUT, leaf_cell="BUFx24_ASAP7_75t_L", leaf_wire=5.1,
    leaf_slew={"SS": (18.7, 16.1), "TT": (13.8, 11.8), "FF": (11.4, 9.9)},
    lane_leaf_wire=(2.3, 2.0), clock_leaf_wire=1.7,
    qn_wire=0.15, qn_wire_twin=0.13, pair_wire=0.5, twin_pair_wire=0.05, gate_wire=0.05,
    pin_wire=0.18, pin_wire_delay=1.2)
NOR_LANES_SIGNOFF = {"SS": (1.5, 1.7), "TT": (6.6, 6.0), "FF": (8.4, 8.3)}

# Sign-off's worst timed-window slack (setup, hold) of the two runs, in ps,
# from their whole sign-off runs at SS, TT and FF
SIGNOFF = {
    "xor_lanes": {"SS": (-6.46, -3.77), "TT": (0.5, 5.2), "FF": (3.4, 7.6)},
    "nor_lanes": NOR_LANES_SIGNOFF,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--timer", required=True, help="command that runs a timer script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", default="calibrate")
    parser.add_argument("--only", help="candidates whose name contains this text")
    parser.add_argument("--paths", action="store_true", help="write the worst paths of each candidate")
    args = parser.parse_args()
    candidates = CANDIDATE_SETS[args.set]()
    if args.only:
        candidates = [c for c in candidates if args.only in c.name]
    if not candidates:
        sys.exit("lane_model: no candidate")
    global PATHS
    PATHS = args.paths
    table = run(candidates, ["SS", "TT", "FF"], args.out, args.timer)
    rows = []
    for cand in candidates:
        figures = [table[(cand.name, corner)] for corner in ("SS", "TT", "FF")]
        worst = min(min(f) for f in figures)
        rows.append((worst, cand.name, figures))
    rows.sort(key=lambda row: sum(row[2][0]), reverse=True)
    with open(os.path.join(args.out, "ranking.txt"), "w") as f:
        header = f"{'candidate':60s} {'SS setup':>9s} {'SS hold':>8s} {'SS sum':>7s} {'TT setup':>9s} {'TT hold':>8s} {'FF setup':>9s} {'FF hold':>8s}"
        print(header)
        f.write(header + "\n")
        for worst, name, figures in rows:
            (ss_s, ss_h), (tt_s, tt_h), (ff_s, ff_h) = figures
            line = f"{name:60s} {ss_s:9.2f} {ss_h:8.2f} {ss_s + ss_h:7.2f} {tt_s:9.2f} {tt_h:8.2f} {ff_s:9.2f} {ff_h:8.2f}"
            print(line)
            f.write(line + "\n")
            if name in SIGNOFF:
                figures = [SIGNOFF[name][corner] for corner in ("SS", "TT", "FF")]
                (ss_s, ss_h), (tt_s, tt_h), (ff_s, ff_h) = figures
                line = f"{'  sign-off':60s} {ss_s:9.2f} {ss_h:8.2f} {ss_s + ss_h:7.2f} {tt_s:9.2f} {tt_h:8.2f} {ff_s:9.2f} {ff_h:8.2f}"
                print(line)
                f.write(line + "\n")


BUFFERS = ("BUFx4", "BUFx4f", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx12f", "BUFx16f")

def xor_family():
    """One XOR or XNOR of the rise and fall flops, as in runs dac_window to
    xor_lanes: every size and flavour, the rise flop on A or B, and the pin
    buffers, with the layout of run xor_lanes."""
    found = []
    for gate, size, vt, rise_pin, out, out_vt in itertools.product(
            ("XOR2", "XNOR2"), ("xp5", "x1", "x2"), ("R", "L", "SL"), ("A", "B"), BUFFERS, ("L", "SL")):
        fall_pin = "B" if rise_pin == "A" else "A"
        name = f"{gate}{size}_{vt} rise on {rise_pin}, {out}_{out_vt}"
        found.append(Candidate(name, "xor", f"{gate}{size}_ASAP7_75t_{vt}", {"rise": rise_pin, "fall": fall_pin},
                               "SDFHx4_ASAP7_75t_SL", "SDFLx4_ASAP7_75t_SL", f"{out}_ASAP7_75t_{out_vt}"))
    return found


# The complementary structure doubles the lane flops on the leaf net and
# lengthens the column, so its wire is taken half as long again.
TWIN_LAYOUT = {"leaf_lane_sinks": 64, "leaf_wire": 7.4}


def twin_lanes():
    """Complementary lane registers with a two-pair gate: each pin edge comes
    from one flop edge through a unate arc. The gate may be followed by an
    inverter, and the pin driver may be a buffer or an inverter, so that the
    slow edges of flop, gate and driver can fall on different pin edges."""
    found = []
    gates = ("AOI22xp5", "AOI22x1", "OAI22xp5", "OAI22x1", "AO22x1", "AO22x2", "OA22x2")
    stages = (None, "INVx2_ASAP7_75t_SL", "INVx3_ASAP7_75t_SL")
    outs = ("BUFx4", "BUFx6f", "BUFx8", "BUFx12f", "INVx4", "INVx6", "INVx8", "INVx11")
    leaves = ("BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L")
    for gate, vt, rise_pair, stage, out, leaf in itertools.product(
            gates, ("L", "SL"), ("1", "2"), stages, outs, leaves):
        fall_pair = "2" if rise_pair == "1" else "1"
        rails = {"rise": "A" + rise_pair, "rise_n": "B" + rise_pair,
                 "fall": "A" + fall_pair, "fall_n": "B" + fall_pair}
        stage_name = f", {stage.split('_')[0]}" if stage else ""
        name = f"{gate}_{vt} rise on {rise_pair}{stage_name}, {out}_SL, leaf {leaf.split('_')[0]}"
        layout = dict(TWIN_LAYOUT, leaf_cell=leaf)
        found.append(Candidate(name, "aoi", f"{gate}_ASAP7_75t_{vt}", rails,
                               "SDFHx4_ASAP7_75t_SL", "SDFLx4_ASAP7_75t_SL",
                               f"{out}_ASAP7_75t_SL", stage=stage, layout=layout))
    return found




def split_leaves():
    """The complementary structure with a leaf for each clock edge, and the
    clock lane's pin buffer chosen apart from the lanes' to centre it."""
    found = []
    gates = ("AOI22x1_ASAP7_75t_SL", "AOI22xp5_ASAP7_75t_SL", "AO22x2_ASAP7_75t_SL", "OAI22x1_ASAP7_75t_SL")
    outs = ("BUFx4_ASAP7_75t_SL", "BUFx6f_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL")
    clock_outs = ("BUFx4_ASAP7_75t_SL", "BUFx5_ASAP7_75t_SL", "BUFx6f_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL",
                  "BUFx10_ASAP7_75t_SL", "BUFx4_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx8_ASAP7_75t_L")
    leaves = ("BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L")
    for gate, rise_pair, out, clock_out, leaf in itertools.product(gates, ("1", "2"), outs, clock_outs, leaves):
        fall_pair = "2" if rise_pair == "1" else "1"
        rails = {"rise": "A" + rise_pair, "rise_n": "B" + rise_pair,
                 "fall": "A" + fall_pair, "fall_n": "B" + fall_pair}
        short = lambda cell: cell.replace("_ASAP7_75t", "")
        name = f"{short(gate)} rise on {rise_pair}, {short(out)}, clock {short(clock_out)}, leaves {short(leaf)}"
        found.append(Candidate(name, "aoi", gate, rails, "SDFHx4_ASAP7_75t_SL", "SDFLx4_ASAP7_75t_SL",
                               out, layout=dict(SPLIT_LAYOUT, leaf_cell=leaf), clock_out=clock_out))
    return found


def two_stage():
    """The complementary structure from two-input gates in two stages, whose
    arcs carry no state conditions: a NAND2 (or NOR2) of each rail pair and
    a second NAND2 (or NOR2) of the two, on split leaves."""
    found = []
    firsts = {"NAND2": ("xp67", "x1", "x1p5", "x2"), "NOR2": ("xp67", "x1", "x1p5", "x2")}
    seconds = ("x1", "x1p5", "x2")
    outs = ("BUFx4_ASAP7_75t_SL", "BUFx6f_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL")
    clock_outs = ("BUFx4_ASAP7_75t_SL", "BUFx5_ASAP7_75t_SL", "BUFx6f_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL",
                  "BUFx8_ASAP7_75t_L")
    for family, (first, second, rise_pin, out, clock_out) in (
            (family, combo) for family in firsts
            for combo in itertools.product(firsts[family], seconds, ("A", "B"), outs, clock_outs)):
        fall_pin = "B" if rise_pin == "A" else "A"
        rails = {"rise": rise_pin, "fall": fall_pin, "rise_n": rise_pin, "fall_n": fall_pin}
        gates = (f"{family}{first}_ASAP7_75t_SL", f"{family}{second}_ASAP7_75t_SL")
        short = lambda cell: cell.replace("_ASAP7_75t", "")
        name = f"{family}{first} rise on {rise_pin}, {family}{second}, {short(out)}, clock {short(clock_out)}"
        found.append(Candidate(name, "two_stage", gates, rails, "SDFHx4_ASAP7_75t_SL", "SDFLx4_ASAP7_75t_SL",
                               out, layout=dict(SPLIT_LAYOUT, leaf_cell="BUFx24_ASAP7_75t_L"),
                               clock_out=clock_out))
    return found


CANDIDATE_SETS = {
    "xor": xor_family,
    "two_stage": two_stage,
    "split": split_leaves,
    "calibrate": lambda: [xor_lanes(), nor_lanes()],
    "twin": twin_lanes,
}

if __name__ == "__main__":
    main()
