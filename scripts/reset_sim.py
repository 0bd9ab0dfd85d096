#!/usr/bin/env python3
"""Four-state simulation of the reset sequence alone: no control output may be unknown after it"""
import argparse
import os
import re
import shlex
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", nargs="+", required=True, help="sources, or @LIST for a file of them")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="PORT:PERIOD_NS")
    parser.add_argument("--resets", nargs="+", required=True)
    parser.add_argument("--reset-ns", type=float, required=True, help="minimum reset length")
    parser.add_argument("--zero", nargs="+", default=[], help="inputs held low")
    parser.add_argument("--watch", nargs="+", required=True, help="signals below the top")
    parser.add_argument("--after-ns", type=float, default=2000.0, help="time checked after the release")
    parser.add_argument("--work", required=True)
    parser.add_argument("--define", nargs="*", default=[], help="NAME=VALUE, ahead of every source")
    arguments = parser.parse_args()

    # Defines go into a file of their own that is compiled first
    os.makedirs(arguments.work, exist_ok=True)
    files = []
    if arguments.define:
        defines = os.path.join(arguments.work, "defines.sv")
        with open(defines, "w") as file:
            for item in arguments.define:
                name, _, value = item.partition("=")
                file.write(f"`define {name} {value}\n")
        files.append(defines)
    for item in arguments.files:
        if item.startswith("@"):
            files += [line.strip() for line in open(item[1:]) if line.strip()]
        else:
            files.append(item)

    # The resets fall from unknown at 1 ns, before the clocks start, so that no clock edge meets an
    # unknown reset and sets a register by chance. The clocks start at unrelated phases, and the
    # resets rise between their edges.
    declarations, drivers = [], []
    for index, clock in enumerate(arguments.clocks):
        port, period = clock.split(":")
        declarations.append(f"logic {port} = 1'b0;")
        drivers.append(f"initial begin #{1.3 * index + 1.7:.2f}; forever #{float(period) / 2} {port} = ~{port}; end")
    declarations += [f"logic {port};" for port in arguments.resets]
    connections = [f".{clock.split(':')[0]}({clock.split(':')[0]})" for clock in arguments.clocks]
    connections += [f".{port}({port})" for port in arguments.resets]
    connections += [f".{port}('0)" for port in arguments.zero]
    sample_on = " or ".join(f"negedge {clock.split(':')[0]}" for clock in arguments.clocks)

    checks, reports = [], []
    for index, signal in enumerate(arguments.watch):
        # A netlist's escaped name (\u_reg_file/clip_flags[0]) ends with a space in the reference
        reference = f"dut.{signal} " if signal.startswith("\\") else f"dut.{signal}"
        label = signal.lstrip("\\")
        checks.append(f"    if ($isunknown({reference})) begin\n"
                      f"      if (unknown[{index}] == 0) first[{index}] = $realtime;\n"
                      f"      unknown[{index}]++;\n    end")
        reports.append(f'    $display("watch {label} %0d %0d %0.2f", samples, unknown[{index}], first[{index}]);')

    bench = os.path.join(arguments.work, "reset_bench.sv")
    newline = "\n"
    with open(bench, "w") as file:
        file.write(f"""`timescale 1ns/1ps
module reset_bench;
  {(newline + '  ').join(declarations)}
  logic checking = 1'b0;
  int samples = 0;
  int unknown [{len(arguments.watch)}];
  realtime first [{len(arguments.watch)}];

  {(newline + '  ').join(drivers)}

  {arguments.top} dut ({", ".join(connections)});

  always @({sample_on}) if (checking) begin
    samples++;
{newline.join(checks)}
  end

  initial begin
    foreach (unknown[i]) unknown[i] = 0;
    #1;
    {" ".join(f"{port} = 1'b0;" for port in arguments.resets)}
    #{arguments.reset_ns + 0.31:.2f};
    {" ".join(f"{port} = 1'b1;" for port in arguments.resets)}
    checking = 1'b1;
    #{arguments.after_ns};
{newline.join(reports)}
    $finish;
  end
endmodule
""")

    command = os.environ["RESET_SIM_COMMAND"].format(
        top="reset_bench", files=" ".join(shlex.quote(os.path.abspath(f)) for f in files + [bench]))
    run = subprocess.run(command, shell=True, capture_output=True, text=True, cwd=arguments.work)
    open(os.path.join(arguments.work, "simulation.log"), "w").write(run.stdout + run.stderr)
    results = re.findall(r"^watch (\S+) (\d+) (\d+) (\S+)$", run.stdout, flags=re.M)
    if run.returncode != 0 or len(results) != len(arguments.watch):
        print(f"FAIL reset_sim: the simulator ended with {run.returncode} and reported "
              f"{len(results)} of {len(arguments.watch)} signals, see {arguments.work}/simulation.log")
        return 1

    failed = 0
    for signal, samples, unknown, first in results:
        if int(unknown) == 0 and int(samples) > 0:
            print(f"PASS {signal}: known in all {samples} samples")
        else:
            failed += 1
            print(f"FAIL {signal}: unknown in {unknown} of {samples} samples, first at {first} ns")
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} reset_sim: {len(results) - failed} of {len(results)} control outputs known for "
          f"{arguments.after_ns:.0f} ns after a {arguments.reset_ns:.0f} ns reset")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
