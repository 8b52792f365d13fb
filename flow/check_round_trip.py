"""Round trip from the resolve engine's request register to its return register, read and measured."""
import argparse
import glob
import os
import re
import subprocess
import sys

from check_floorplan import pending_kinds, settle

LIMIT_CYCLES = 12

# The slices, the crossbar and the weight delay line are the committed RTL. The resolve engine's
# request register and return register are modelled as the plain flops that its ports have.
PROBE = """\
module round_trip_probe;
  import perentie_pkg::*;

  localparam int LANES = EYES * BLEND_LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic issue = 1'b0;

  always #1 clk = ~clk;

  // resolve engine ports
  logic [LANES-1:0]            request_valid;
  logic [LANES-1:0]            return_valid;
  logic [LANES-1:0]            lane_ret_valid;
  logic [LANES*RET_BITS-1:0]   lane_ret_data;
  logic [EYES-1:0][BLEND_LANES-1:0] issued_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      return_valid <= '0;
    end else begin
      for (int eye = 0; eye < EYES; eye++) begin
        request_valid[eye * BLEND_LANES] <= issue;
      end
      return_valid <= lane_ret_valid;
    end
  end

  for (genvar eye = 0; eye < EYES; eye++) begin : g_issued
    assign issued_lanes[eye] = BLEND_LANES'(issue);
  end

  // weights for the blend
  logic weights_valid;

  resolve_weight_delay u_delay (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .request_valid     (issue),
    .request_half      (1'b0),
    .request_two_cycle (1'b0),
    .request_sof       (1'b0),
    .request_last      (1'b0),
    .request_frame_last(1'b0),
    .need_x            ('0),
    .need_y            ('0),
    .weight_x          ('0),
    .weight_y          ('0),
    .issued_lanes      (issued_lanes),
    .return_valid      (weights_valid),
    .return_half       (),
    .return_two_cycle  (),
    .return_sof        (),
    .return_last       (),
    .return_frame_last (),
    .return_need_x     (),
    .return_need_y     (),
    .return_weight_x   (),
    .return_weight_y   (),
    .return_lanes      ()
  );

  // the top's crossbar and slice 0, which every lane names
  logic [SLICES*EYES-1:0]          slice_req_valid;
  logic [SLICES*EYES*REQ_BITS-1:0] slice_req_data;
  logic [SLICES*EYES-1:0]          slice_ret_valid;
  logic [SLICES*EYES*RET_BITS-1:0] slice_ret_data;

  tbr_gather_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_req_valid (request_valid),
    .lane_req_slice ('0),
    .lane_req_data  ('0),
    .lane_ret_valid (lane_ret_valid),
    .lane_ret_data  (lane_ret_data),
    .slice_req_valid(slice_req_valid),
    .slice_req_data (slice_req_data),
    .slice_ret_valid(slice_ret_valid),
    .slice_ret_data (slice_ret_data)
  );

  pool_slice u_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .scan_in  ('0),
    .scan_out (),
    .req_valid(slice_req_valid[0 +: EYES]),
    .req_data (slice_req_data[0 +: EYES*REQ_BITS]),
    .ret_valid(slice_ret_valid[0 +: EYES]),
    .ret_data (slice_ret_data[0 +: EYES*RET_BITS]),
    .wr_valid (1'b0),
    .wr_eye   (1'b0),
    .wr_row   (1'b0),
    .wr_addr  ('0),
    .wr_data  ('0)
  );

  assign slice_ret_valid[SLICES*EYES-1:EYES] = '0;
  assign slice_ret_data[SLICES*EYES*RET_BITS-1:EYES*RET_BITS] = '0;

  // Edge 0 loads the request register. Each line names the edge after which a register
  // first holds the sample or the weights.
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    issue = 1'b1;
    @(negedge clk);
    issue = 1'b0;
    for (int edge_index = 0; edge_index < 40; edge_index++) begin
      for (int eye = 0; eye < EYES; eye++) begin
        if (return_valid[eye * BLEND_LANES]) begin
          $display("SAMPLE %0d %0d", eye, edge_index);
        end
      end
      if (weights_valid) begin
        $display("WEIGHTS %0d", edge_index);
      end
      @(negedge clk);
    end
    $display("PROBE DONE");
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"check-round-trip: FAIL {message}")
    sys.exit(1)


def package_values(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        # integers joined by + and - only, over names read before
        words = re.findall(r"\w+|[+-]", expression)
        if "".join(words) != re.sub(r"\s", "", expression):
            continue
        total = 0
        sign = 1
        for word in words:
            if word in "+-":
                sign = 1 if word == "+" else -1
            elif word.isdigit():
                total += sign * int(word)
            elif word in values:
                total += sign * values[word]
            else:
                break
        else:
            values[name] = total
    for name in ("EYES", "SLICE_LATENCY", "ROUND_TRIP", "MAX_ROUND_TRIP"):
        if name not in values:
            fail(f"{path} gives no integer {name}")
    return values


def guards(rtl):
    found = []
    for path in sorted(glob.glob(os.path.join(rtl, "**", "*.sv"), recursive=True)):
        if re.search(r"ROUND_TRIP\s*>\s*MAX_ROUND_TRIP", open(path).read()):
            found.append(os.path.basename(path))
    return found


def measure(args):
    os.makedirs(args.out, exist_ok=True)
    probe = os.path.join(args.out, "round_trip_probe.sv")
    with open(probe, "w") as handle:
        handle.write(PROBE)
    rtl = args.rtl
    sources = [args.package, os.path.join(rtl, "revision", args.revision, "perentie_rev_pkg.sv"),
               os.path.join(rtl, "common", "perentie_clock_gate.sv"),
               os.path.join(rtl, "common", "booth_encode.sv"),
               os.path.join(rtl, "common", "booth_mac.sv"),
               os.path.join(rtl, "common", "carry_save_adder.sv"),
               os.path.join(rtl, "macros", "fakeregfile_128x64.sv"),
               os.path.join(rtl, "top", "tbr_gather_crossbar.sv"),
               os.path.join(rtl, "resolve_engine", "resolve_weight_delay.sv"),
               args.clock_gate_model]
    sources += sorted(glob.glob(os.path.join(rtl, "pool_slice", "*.sv")))
    for path in sources:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    build = ["verilator", "--binary", "--timing", "-j", "4", "--quiet", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--timescale", "1ns/1ps", "--top-module", "round_trip_probe", "-Mdir", os.path.join(args.out, "obj")]
    log = os.path.join(args.out, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(build + sources + [probe], stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        text = open(log).read()
        if "round_trip_exceeds_maximum" in text:
            return None
        fail(f"the probe does not build, see {log}")
    run = subprocess.run([os.path.join(args.out, "obj", "Vround_trip_probe")], capture_output=True, text=True,
                         timeout=120)
    if run.returncode or "PROBE DONE" not in run.stdout:
        fail(f"the probe did not finish: {run.stdout[-300:]}{run.stderr[-300:]}")
    samples = {}
    weights = None
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["SAMPLE"]:
            samples.setdefault(int(words[1]), int(words[2]))
        elif words[:1] == ["WEIGHTS"] and weights is None:
            weights = int(words[1])
    return samples, weights


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision", choices=["base", "final"])
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--package", default="rtl/common/perentie_pkg.sv")
    parser.add_argument("--clock-gate-model", default="tests/unit/pool_slice/ICGx1_ASAP7_75t_R.sv")
    parser.add_argument("--out", required=True, help="scratch folder for the probe")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    values = package_values(args.package)
    latency = values["SLICE_LATENCY"]
    derived = values["ROUND_TRIP"]
    guard = ", ".join(guards(args.rtl)) or "none"
    failures = []
    if values["MAX_ROUND_TRIP"] > LIMIT_CYCLES:
        failures.append(f"cycles: the package allows {values['MAX_ROUND_TRIP']}")
    if derived > LIMIT_CYCLES:
        failures.append(f"cycles: the package gives {derived}")

    measured = measure(args)
    if measured is None:
        figure = f"ROUND_TRIP {derived} (SLICE_LATENCY {latency}) in the package, not measured"
        failures.append("cycles: the RTL guard stops elaboration")
    else:
        samples, weights = measured
        trips = sorted(set(samples.values()))
        figure = (f"{'/'.join(map(str, trips)) or 'no'} cycles measured, ROUND_TRIP {derived} "
                  f"(SLICE_LATENCY {latency}) in the package, weights after {weights}")
        if not trips or len(samples) != values["EYES"]:
            failures.append("cycles: a request never returned")
        elif max(trips) > LIMIT_CYCLES:
            failures.append(f"cycles: the sample takes {max(trips)}")
        if trips and (len(trips) > 1 or trips[0] != derived or weights != derived):
            failures.append("cycles: samples, weights and the package disagree")
    figure += f", at most {LIMIT_CYCLES}, guard in {guard}"

    name = f"check-round-trip/perentie_tbr-{args.revision}"
    verdict, lines = settle(name, failures, pending_kinds(name, args.pending) & {"cycles"})
    reasons = "; ".join(line.split(": ", 1)[1] for line in lines)
    print(f"check-round-trip perentie_tbr-{args.revision}: {verdict} {figure}" + (f": {reasons}" if reasons else ""))
    sys.exit(1 if verdict == "FAIL" else 0)


main()
