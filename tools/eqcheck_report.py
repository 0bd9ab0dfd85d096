#!/usr/bin/env python3
"""Fails an eqcheck pass that let off cells or inputs of the netlist, which only listed spares may be"""
import json
import sys

try:
    report = json.load(open(sys.argv[1]))
    counted = report["counted"]
    sinks = counted["sinks_let_off"]
    dropped = sum(counted["instances_dropped"])
    sourceless = any(counted["no_source_let_off"])
except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
    sys.exit(f"FAIL eqcheck_report: cannot read {sys.argv[1:]}: {error}")

# eqcheck passes cells that only load a net whatever their names, so the netlist's copy must
# hold none once the listed spares are taken out of it
if report.get("exit_code") != 0 or sinks or dropped or sourceless:
    sys.exit(f"FAIL eqcheck_report: exit {report.get('exit_code')}, {sinks} cells that only load a net let off, "
             f"{dropped} instances dropped, inputs with no source let off: {sourceless}")
print(f"eqcheck_report: {counted['outputs_compared']} outputs and {counted['box_pins_compared']} SRAM pins compared, "
      "no cell or input let off")
