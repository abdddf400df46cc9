"""Port timing of the Liberty model against the block's own timing on the netlist with parasitics."""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, help="Liberty model of the corner")
parser.add_argument("--early-lib", required=True, help="early Liberty model of the corner")
parser.add_argument("--model-conditions", required=True, help="netlist figures under the model's conditions")
parser.add_argument("--delivered", required=True, help="netlist figures with the SDC as delivered")
parser.add_argument("--load", type=float, default=8.0, help="output load of the SDC, fF")
parser.add_argument("--tolerance", type=float, default=1.0, help="how far the model may be optimistic, ps")
parser.add_argument("--table", required=True, help="table by port group, tab separated")
arguments = parser.parse_args()


def interpolate(index, values, load):
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


# Model arcs by pin: the worse of rise and fall, the later for a late figure
# and the earlier for an early one
def read_model(path, pick):
    model = defaultdict(dict)
    with open(path) as lib:
        text = lib.read()
    for pin_match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = pin_match.groups()
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            arc = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", arc)
            if kind is None:
                continue
            kind = kind.group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = [float(value) for value in re.findall(r'values\("([-0-9.]+)"\)', arc)]
                model[name][kind.split("_")[0]] = max(values)
            elif kind == "rising_edge":
                delays = []
                for table in re.finditer(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', arc):
                    index = [float(value) for value in table.group(1).split(",")]
                    values = [float(value) for value in table.group(2).split(",")]
                    delays.append(interpolate(index, values, arguments.load))
                model[name]["output"] = pick(delays)
    return model


model = read_model(arguments.lib, max)
early_model = read_model(arguments.early_lib, min)


def read_figures(path):
    with open(path) as source:
        return {row["port"]: row for row in csv.DictReader(source, delimiter="\t")}


conditions = read_figures(arguments.model_conditions)
delivered = read_figures(arguments.delivered)


def number(text):
    return None if text in ("-", "", None) else float(text)


# Per port, then by port group
# A top level times hold against the early model, so its input hold figures
# are held too. A late figure fails where the model is earlier than the block,
# an early figure where the model is later, since either way the top level
# would be optimistic.
rows = []
for port, row in conditions.items():
    pairs = (
        [("setup", model, "setup", "setup_ps"), ("hold", model, "hold", "hold_ps"),
         ("hold, early model", early_model, "hold", "hold_ps")]
        if row["direction"] == "input"
        else [("clock to output, late", model, "output", "output_max_ps"),
              ("clock to output, early", early_model, "output", "output_min_ps")]
    )
    for figure, source, model_key, column in pairs:
        block = number(row[column])
        signed_off = number(delivered.get(port, {}).get(column))
        arc = source.get(port, {}).get(model_key)
        if block is None and arc is None:
            continue
        rows.append((port, row["clock"], figure, arc, block, signed_off))

# The resets are bounded by a maximum delay without clock latency, which the
# model can only state as a setup arc, so their rows are listed and not held.
RESETS = {"core_rst_n", "apb_presetn"}
groups = defaultdict(list)
for port, clock, figure, arc, block, signed_off in rows:
    group = re.sub(r"\[\d+\]$", "", port)
    groups[group, figure].append((port, clock, arc, block, signed_off))

faults = []
with open(arguments.table, "w") as table:
    table.write("ports\tclock\tfigure\tbits\tmodel_ps\tblock_ps\tdifference_min_ps\tdifference_max_ps\tdelivered_ps\n")
    for (group, figure), members in sorted(groups.items()):
        late = figure != "clock to output, early"
        pick = max if late else min
        arcs = [arc for _, _, arc, _, _ in members if arc is not None]
        blocks = [block for _, _, _, block, _ in members if block is not None]
        signed = [value for _, _, _, _, value in members if value is not None]
        differences = [arc - block for _, _, arc, block, _ in members if arc is not None and block is not None]
        missing = [port for port, _, arc, block, _ in members if arc is None or block is None]
        if missing:
            faults.append(f"{group} {figure}: no figure for {missing[:3]}")
        if group not in RESETS and differences:
            if late and min(differences) < -arguments.tolerance:
                faults.append(f"{group} {figure}: the model is {-min(differences):.1f} ps below the block")
            if not late and max(differences) > arguments.tolerance:
                faults.append(f"{group} {figure}: the model is {max(differences):.1f} ps above the block")
        clock = members[0][1]
        table.write(
            "\t".join(
                [
                    group,
                    clock,
                    figure,
                    str(len(members)),
                    f"{pick(arcs):.1f}" if arcs else "-",
                    f"{pick(blocks):.1f}" if blocks else "-",
                    f"{min(differences):+.1f}" if differences else "-",
                    f"{max(differences):+.1f}" if differences else "-",
                    f"{pick(signed):.1f}" if signed else "-",
                ]
            )
            + "\n"
        )

for fault in faults:
    print(f"FAIL {fault}")
print(f"views_compare: {len(rows)} port figures in {len(groups)} groups, {len(faults)} failed")
sys.exit(1 if faults else 0)
