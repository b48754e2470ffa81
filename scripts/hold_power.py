"""Power of the hold cells in the workload's windows, by path class.

Reads the tables that hold_cells.py writes for both levels, and the sta
scripts and activity files that idle_power.py leaves in its output folder
when run with --keep-vcd. For each window (full load and idle) it runs the
check's own sta script up to the activity, then reports the power of the
hold cells of each class (the bank's cells in all four copies) and of the
whole design, and prints each class's share of the standard cells' power.

Fails when a script, activity file or table is missing, when a hold cell is
not found in the netlists, or when sta does not report every group.
"""

import argparse
import collections
import re
import subprocess
import sys
from pathlib import Path

CLASSES = ("scan", "functional", "input", "output", "macro")
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")


def fail(text):
    print(f"hold_power: FAIL {text}")
    sys.exit(1)


def sta_name(path):
    # A flat netlist keeps a module's name in the instance name, with '/'
    # inside it, which sta reads as the hierarchy unless escaped
    return path.replace("/", "\\/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power-dir", required=True, help="idle_power.py output folder, run with --keep-vcd")
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--bank-table", required=True)
    parser.add_argument("--top-table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = collections.defaultdict(list)
    for table, level in ((arguments.bank_table, "scu_bank"), (arguments.top_table, "scu")):
        if not Path(table).is_file():
            fail(f"no table {table}")
        lines = Path(table).read_text().splitlines()[1:]
        if not lines:
            fail(f"table {table} lists no hold cell")
        for line in lines:
            row_level, instance, name = line.split("\t")[:3]
            if row_level != level or name not in CLASSES:
                fail(f"unexpected row in {table}: {line}")
            if level == "scu_bank":
                for bank in BANKS:
                    cells[name].append(f"{bank}/{sta_name(instance)}")
            else:
                cells[name].append(sta_name(instance))

    results = {}
    for window in ("load", "idle"):
        source = Path(arguments.power_dir) / f"{window}_{arguments.corner}_power.tcl"
        if not source.is_file():
            fail(f"no sta script {source}")
        lines = source.read_text().splitlines()
        vcd = [line for line in lines if line.startswith("read_vcd")]
        if len(vcd) != 1 or not Path(vcd[0].split()[-1]).is_file():
            fail(f"{source} reads no activity file that exists (run idle_power.py with --keep-vcd)")
        script = [line for line in lines if not line.startswith(("report_power", "puts"))]
        for name in CLASSES:
            list_file = out / f"{window}_{name}.list"
            list_file.write_text("\n".join(cells[name]) + "\n")
            script += [
                f"set names [split [string trim [read [open {list_file}]]] \\n]",
                "set found {}",
                "foreach n $names { if {$n eq {}} continue; set c [get_cells -quiet $n]; "
                "if {![llength $c]} { puts \"missing cell $n\"; exit 1 }; lappend found $c }",
                f"puts \"class {name} [llength $found]\"",
                f"if {{[llength $found]}} {{ report_power -instances $found -digits 9 > {out}/{window}_{name}.rpt }}",
            ]
        script += ["report_power -digits 6", 'puts "power done"']
        tcl = out / f"{window}.tcl"
        tcl.write_text("\n".join(script) + "\n")
        log = out / f"{window}.log"
        with open(log, "w") as handle:
            code = subprocess.call(["sta", "-no_init", "-exit", "-threads", str(arguments.threads), str(tcl)],
                                   stdout=handle, stderr=subprocess.STDOUT)
        text = log.read_text()
        if code != 0 or "power done" not in text:
            fail(f"sta failed on the {window} window, see {log}")
        groups = {}
        for line in text.splitlines():
            fields = line.split()
            if fields and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total") \
                    and len(fields) >= 5:
                groups[fields[0]] = float(fields[4])
        if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
            fail(f"the {window} design report lacks its groups")
        standard = groups["Total"] - groups["Macro"] - groups["Pad"]
        sums = {}
        for name in CLASSES:
            expected = len(cells[name])
            counted = re.search(rf"^class {name} (\d+)$", text, re.M)
            if not counted or int(counted.group(1)) != expected:
                fail(f"{window}: found {counted.group(1) if counted else 'no'} of {expected} {name} cells")
            total = 0.0
            rows = 0
            if expected:
                for line in (out / f"{window}_{name}.rpt").read_text().splitlines():
                    fields = line.split()
                    if len(fields) == 5:
                        try:
                            values = [float(field) for field in fields[:4]]
                        except ValueError:
                            continue
                        total += values[3]
                        rows += 1
                if rows != expected:
                    fail(f"{window}: read {rows} instance rows of {expected} for {name}")
            sums[name] = total
        results[window] = (standard, sums)

    for window, (standard, sums) in results.items():
        hold = sum(sums.values())
        print(f"hold_power: {window} at {arguments.corner}: standard cells {standard * 1e3:.3f} mW, "
              f"hold cells {hold * 1e3:.3f} mW ({100 * hold / standard:.2f}%)")
        for name in CLASSES:
            print(f"hold_power:   {window} {name:<10} {sums[name] * 1e3:8.3f} mW ({100 * sums[name] / standard:.2f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
