#!/usr/bin/env python3
# Slice port recorder, slice stub and replay bench
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: slice_ports.py TOP_NETLIST.v SLICE_NETLIST.v RECORDER.sv REPLAY.sv STUB.sv")
top_path, slice_path, recorder_path, replay_path, stub_path = sys.argv[1:]


def module_ports(path, module):
    """Return a module's ports as (name, direction, width) in declaration order."""
    found = []
    with open(path) as netlist:
        in_module = False
        for line in netlist:
            if line.startswith("module %s " % module) or line.startswith("module %s(" % module):
                in_module = True
            elif in_module:
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    direction, high, low, name = match.groups()
                    width = int(high) - int(low) + 1 if high else 1
                    found.append((name, direction, width))
                elif re.match(r"\s*(wire|endmodule)\b", line) or re.match(r"\s*\w+\s+\w+\s*\(", line):
                    break
    return found


# read the slice's and the top's ports
ports = module_ports(slice_path, "fre_slice")
if not ports:
    sys.exit("slice ports: no fre_slice module in " + slice_path)
top_outputs = [port for port in module_ports(top_path, "pauillac_fre") if port[1] == "output"]
if not top_outputs:
    sys.exit("slice ports: no outputs of pauillac_fre in " + top_path)
top_width = sum(port[2] for port in top_outputs)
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


# write the recorder and checker, with its binding
# In the full run it writes, at every rising clock edge, the values that each
# slice is about to sample and the top's outputs. In the stubbed run it checks
# the same values against the recording.
count = len(instances)
lines = ["// Slice port recorder and checker", "module power_slice_record ("]
lines.append("  input logic clk,")
for index in range(count):
    lines.append("  input logic [%d:0] slice_%d_in," % (input_width - 1, index))
    lines.append("  input logic [%d:0] slice_%d_out," % (output_width - 1, index))
lines.append("  input logic [%d:0] top_out" % (top_width - 1))
lines.append(");")
lines.append("")
lines.append("  logic [%d:0] inputs [%d];" % (input_width - 1, count))
lines.append("  logic [%d:0] outputs [%d];" % (output_width - 1, count))
lines.append("  logic [%d:0] recorded_inputs;" % (input_width - 1))
lines.append("  logic [%d:0] recorded_outputs;" % (output_width - 1))
lines.append("  logic [%d:0] recorded_top;" % (top_width - 1))
lines.append("  integer      files [%d];" % count)
lines.append("  integer      top_file;")
lines.append("  string       prefix;")
lines.append("  bit          recording;")
lines.append("  bit          checking;")
lines.append("  bit          ended;")
lines.append("  longint      edges;")
lines.append("  longint      input_mismatches;")
lines.append("  longint      top_mismatches;")
lines.append("")
for index in range(count):
    lines.append("  assign inputs[%d] = slice_%d_in;" % (index, index))
    lines.append("  assign outputs[%d] = slice_%d_out;" % (index, index))
lines.append("")
lines.append("""  // open the files of the recording or of the check
  initial begin
    recording = $value$plusargs("slice_ports=%s", prefix);
    checking = !recording && $value$plusargs("check_ports=%s", prefix);
    if (recording || checking) begin
      for (int index = 0; index < COUNT; index++) begin
        files[index] = $fopen($sformatf("%s.%0d.txt", prefix, index), recording ? "w" : "r");
        if (files[index] == 0)
          $display("PORTS FAIL cannot open %s.%0d.txt", prefix, index);
      end
      top_file = $fopen($sformatf("%s.top.txt", prefix), recording ? "w" : "r");
      if (top_file == 0)
        $display("PORTS FAIL cannot open %s.top.txt", prefix);
    end
  end

  // write or compare what each slice samples and what the top drives on this edge
  always @(posedge clk)
    if (recording) begin
      for (int index = 0; index < COUNT; index++)
        $fwrite(files[index], "%h %h\\n", inputs[index], outputs[index]);
      $fwrite(top_file, "%h\\n", top_out);
    end
    else if (checking && !ended) begin
      edges++;
      for (int index = 0; index < COUNT; index++)
        if ($fscanf(files[index], "%h %h", recorded_inputs, recorded_outputs) != 2)
          ended = 1'b1;
        else if (inputs[index] !== recorded_inputs) begin
          input_mismatches++;
          if (input_mismatches <= 5)
            $display("PORTS slice %0d inputs differ at %0.3f ns: %h, recorded %h", index, $realtime,
                     inputs[index], recorded_inputs);
        end
      if ($fscanf(top_file, "%h", recorded_top) != 1)
        ended = 1'b1;
      else if (top_out !== recorded_top) begin
        top_mismatches++;
        if (top_mismatches <= 5)
          $display("PORTS top outputs differ at %0.3f ns: %h, recorded %h", $realtime, top_out, recorded_top);
      end
    end

  // close the files and judge the check
  final begin
    if (recording || checking) begin
      for (int index = 0; index < COUNT; index++)
        $fclose(files[index]);
      $fclose(top_file);
    end
    if (checking) begin
      $display("PORTS %0d edges, %0d slice input and %0d top output mismatches", edges, input_mismatches,
               top_mismatches);
      if (ended)
        $display("PORTS FAIL the recording ends before the run");
      else if (input_mismatches != 0 || top_mismatches != 0)
        $display("PORTS FAIL the stubbed run does not follow the recording");
      else
        $display("PORTS PASS");
    end
  end

endmodule
""".replace("COUNT", str(count)))
bind = ["bind pauillac_fre power_slice_record u_power_slice_record ("]
bind.append("  .clk(%s)," % instances[0][1].get(clock, ""))
for index, (_, connections) in enumerate(instances):
    bind.append("  .slice_%d_in(%s)," % (index, vector(connections, inputs)))
    bind.append("  .slice_%d_out(%s)," % (index, vector(connections, outputs)))
bind.append("  .top_out({%s})" % ", ".join(name for name, _, _ in top_outputs))
bind.append(");")
with open(recorder_path, "w") as recorder:
    recorder.write("\n".join(lines + bind) + "\n")

# write the stub that stands for a slice in the top
# Each instance finds its own recording from its name, and drives the outputs
# recorded for the next edge once it has seen this one, as a flop would.
lines = ["// Slice stub playing back recorded outputs"]
declarations = ["  input  logic %s" % clock]
for name, direction, width in inputs + outputs:
    kind = "input " if direction == "input" else "output"
    vector_range = "[%d:0] " % (width - 1) if width > 1 else ""
    declarations.append("  %s logic %s%s" % (kind, vector_range, name))
lines.append("module fre_slice (")
lines.append(",\n".join(declarations))
lines.append(");")
lines.append("")
lines.append("  logic [%d:0] played;" % (output_width - 1))
lines.append("  logic [%d:0] next_played;" % (output_width - 1))
lines.append("  logic [%d:0] recorded_inputs;" % (input_width - 1))
lines.append("  integer      file;")
lines.append("  integer      index;")
lines.append("  string       prefix;")
lines.append("  string       path;")
lines.append("")
lines.append("  assign {%s} = played;" % ", ".join(name for name, _, _ in outputs))
lines.append("")
lines.append("  // find this instance's recording")
lines.append("  initial begin")
lines.append("    file = 0;")
lines.append("    index = -1;")
lines.append("    played = '0;")
lines.append("    path = $sformatf(\"%m\");")
for number, (name, _) in enumerate(instances):
    suffix = "." + name.lstrip("\\")
    lines.append("    if (path.len() > %d && path.substr(path.len() - %d, path.len() - 1) == \"%s\")"
                 % (len(suffix), len(suffix), suffix))
    lines.append("      index = %d;" % number)
lines.append("""    if (!$value$plusargs("check_ports=%s", prefix))
      $display("PORTS FAIL the slice stub %s needs +check_ports", path);
    else if (index < 0)
      $display("PORTS FAIL no recording for the slice stub %s", path);
    else begin
      file = $fopen($sformatf("%s.%0d.txt", prefix, index), "r");
      if (file == 0 || $fscanf(file, "%h %h", recorded_inputs, played) != 2)
        $display("PORTS FAIL cannot read %s.%0d.txt", prefix, index);
    end
  end

  // play the outputs of the next edge
  always @(posedge clk)
    if (file != 0 && $fscanf(file, "%h %h", recorded_inputs, next_played) == 2)
      played <= next_played;

endmodule""")
with open(stub_path, "w") as stub:
    stub.write("\n".join(lines) + "\n")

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
