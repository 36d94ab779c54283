#!/usr/bin/env python3
# Slice port recorder and replay bench
#
# The recorder is bound into the top netlist and writes, at every rising
# clock edge, the values that each slice is about to sample. The replay bench
# drives one slice netlist from such a file, so that its activity can be
# traced without building the eight slices flat.
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: slice_ports.py TOP_NETLIST.v SLICE_NETLIST.v RECORDER.sv REPLAY.sv")
top_path, slice_path, recorder_path, replay_path = sys.argv[1:]

# read the slice's ports in declaration order
ports = []
with open(slice_path) as netlist:
    in_module = False
    for line in netlist:
        if line.startswith("module fre_slice "):
            in_module = True
        elif in_module:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 1
                ports.append((name, direction, width))
            elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\w+\s*\(", line):
                break
if not ports:
    sys.exit("slice ports: no fre_slice module in " + slice_path)
clock = "clk"
inputs = [port for port in ports if port[1] == "input" and port[0] != clock]
outputs = [port for port in ports if port[1] == "output"]
input_width = sum(port[2] for port in inputs)
output_width = sum(port[2] for port in outputs)

# collect each slice instance's connections
instances = []
with open(top_path) as netlist:
    text = netlist.read()
for match in re.finditer(r"^ fre_slice (\S+) \((.*?)\);$", text, re.M | re.S):
    name, body = match.groups()
    connections = {}
    for pin in re.finditer(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", body, re.S):
        # keep a space after the expression, which ends any escaped name
        connections[pin.group(1)] = " ".join(pin.group(2).split()) + " "
    instances.append((name, connections))
if not instances:
    sys.exit("slice ports: no fre_slice instance in " + top_path)


def vector(connections, group):
    parts = []
    for name, _, width in group:
        expression = connections.get(name, "").strip()
        parts.append(connections[name] if expression else "%d'b0" % width)
    return "{" + ", ".join(parts) + "}"


# write the recorder and its binding
lines = ["// Slice port recorder", "module power_slice_record ("]
lines.append("  input logic clk,")
for index, _ in enumerate(instances):
    lines.append("  input logic [%d:0] slice_%d_in," % (input_width - 1, index))
    lines.append("  input logic [%d:0] slice_%d_out%s" % (output_width - 1, index, "," if index < len(instances) - 1 else ""))
lines.append(");")
lines.append("")
lines.append("  integer files [%d];" % len(instances))
lines.append("  string  prefix;")
lines.append("  bit     recording;")
lines.append("")
lines.append("  // open one file for each slice")
lines.append("  initial begin")
lines.append("    recording = $value$plusargs(\"slice_ports=%s\", prefix);")
lines.append("    if (recording)")
lines.append("      for (int index = 0; index < %d; index++)" % len(instances))
lines.append("        files[index] = $fopen($sformatf(\"%s.%0d.txt\", prefix, index), \"w\");")
lines.append("  end")
lines.append("")
lines.append("  // write what each slice samples on this edge")
lines.append("  always @(posedge clk)")
lines.append("    if (recording) begin")
for index, _ in enumerate(instances):
    lines.append("      $fwrite(files[%d], \"%%h %%h\\n\", slice_%d_in, slice_%d_out);" % (index, index, index))
lines.append("    end")
lines.append("")
lines.append("  final")
lines.append("    if (recording)")
lines.append("      for (int index = 0; index < %d; index++)" % len(instances))
lines.append("        $fclose(files[index]);")
lines.append("")
lines.append("endmodule")
lines.append("")
bind = ["bind pauillac_fre power_slice_record u_power_slice_record ("]
bind.append("  .clk(%s)," % instances[0][1].get(clock, ""))
for index, (_, connections) in enumerate(instances):
    bind.append("  .slice_%d_in(%s)," % (index, vector(connections, inputs)))
    bind.append("  .slice_%d_out(%s)%s" % (index, vector(connections, outputs), "," if index < len(instances) - 1 else ""))
bind.append(");")
with open(recorder_path, "w") as recorder:
    recorder.write("\n".join(lines + bind) + "\n")

# write the replay bench
lines = ["// Slice replay bench", "module power_slice_replay;", ""]
lines.append("  timeunit 1ns;")
lines.append("  timeprecision 1ps;")
lines.append("")
lines.append("  logic             clk = 1'b0;")
lines.append("  logic [%d:0] inputs;" % (input_width - 1))
lines.append("  logic [%d:0] outputs;" % (output_width - 1))
lines.append("  logic [%d:0] expected;" % (output_width - 1))
lines.append("  logic [%d:0] next_inputs;" % (input_width - 1))
lines.append("  real              period_ns;")
lines.append("  real              from_ns;")
lines.append("  real              to_ns;")
lines.append("  real              ended_ns;")
lines.append("  string            ports;")
lines.append("  string            activity;")
lines.append("  integer           file;")
lines.append("  longint           edges = 0;")
lines.append("  longint           mismatches = 0;")
lines.append("  bit               ended = 1'b0;")
lines.append("")
connections = ["    .%s(clk)" % clock]
offset = input_width
for name, _, width in inputs:
    offset -= width
    connections.append("    .%s(inputs[%d:%d])" % (name, offset + width - 1, offset))
offset = output_width
for name, _, width in outputs:
    offset -= width
    connections.append("    .%s(outputs[%d:%d])" % (name, offset + width - 1, offset))
lines.append("  fre_slice u_slice (")
lines.append(",\n".join(connections))
lines.append("  );")
lines.append("""
  // start from the first recorded edge and run the clock as the full bench does
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("ports=%s", ports)
        || !$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)
        || !$value$plusargs("activity=%s", activity)) begin
      $display("REPLAY FAIL needs +period_ns, +ports, +from_ns, +to_ns and +activity");
      $finish;
    end
    file = $fopen(ports, "r");
    if (file == 0) begin
      $display("REPLAY FAIL cannot read %s", ports);
      $finish;
    end
    if ($fscanf(file, "%h %h", next_inputs, expected) != 2) begin
      $display("REPLAY FAIL %s is empty", ports);
      $finish;
    end
    inputs = next_inputs;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      record_window();
    join
  end

  // compare the outputs with the recorded ones, then apply the next inputs
  always @(posedge clk) begin
    if (!ended) begin
      edges++;
      if (outputs !== expected) begin
        mismatches++;
        if (mismatches <= 5)
          $display("REPLAY mismatch at %0.3f ns: %h, recorded %h", $realtime, outputs, expected);
      end
      if ($fscanf(file, "%h %h", next_inputs, expected) == 2)
        inputs <= next_inputs;
      else begin
        ended = 1'b1;
        ended_ns = $realtime;
      end
    end
  end

  // record the slice's activity over the window
  task automatic record_window();
    $dumpfile(activity);
    #(from_ns);
    $dumpvars(0, u_slice);
    $display("REPLAY activity from %0.3f ns", $realtime);
    #(to_ns - from_ns + 0.001);
    $dumpflush;
    $display("REPLAY activity to %0.3f ns", $realtime - 0.001);
    $display("REPLAY %0d edges, %0d output mismatches", edges, mismatches);
    if (ended && ended_ns < to_ns)
      $display("REPLAY FAIL the recording ends before the window");
    else if (mismatches != 0)
      $display("REPLAY FAIL the slice netlist does not follow the recording");
    else
      $display("REPLAY PASS");
    $finish;
  endtask

endmodule""")
with open(replay_path, "w") as replay:
    replay.write("\n".join(lines) + "\n")
print("slice ports: %d slices, %d input and %d output bits each" % (len(instances), input_width, output_width))
