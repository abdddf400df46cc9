"""Rewrites the clock-to-output tables of a Liberty model with the block's own late timing at each load, and
writes the early model beside it with the early timing in the same tables."""

import csv
import re
import sys

library_path, timed_path, early_path = sys.argv[1], sys.argv[2], sys.argv[3]

timed = {"late": {}, "early": {}}
with open(timed_path) as source:
    for row in csv.DictReader(source, delimiter="\t"):
        key = (row["port"], row["edge"], f"{float(row['load_ff']):.2f}")
        timed[row["path"]][key] = (float(row["delay_ps"]), float(row["slew_ps"]))

with open(library_path) as source:
    original = source.read()


def rewrite_outputs(text, figures):
    rewritten = 0

    def rewrite_table(port, match):
        nonlocal rewritten
        kind, template, index, values = match.groups()
        edge = "rise" if "rise" in kind else "fall"
        column = 0 if kind.startswith("cell_") else 1
        loads = [f"{float(value):.2f}" for value in index.split(",")]
        missing = [load for load in loads if (port, edge, load) not in figures]
        if missing:
            sys.exit(f"model_outputs: {port} {edge} not timed at {missing} fF")
        values = ",".join(f"{figures[port, edge, load][column]:.5f}" for load in loads)
        rewritten += 1
        return f'{kind}({template}) {{\n          index_1("{index}");\n          values("{values}");'

    def rewrite_pin(match):
        name, body = match.groups()
        if "timing_type : rising_edge;" not in body:
            return match.group(0)
        body = re.sub(
            r'((?:cell|rise|fall)_(?:rise|fall|transition))\((\w+)\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);',
            lambda table: rewrite_table(name, table),
            body,
        )
        return f'\n    pin("{name}") {{{body}\n    }}'

    text = re.sub(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', rewrite_pin, text, flags=re.S)
    if rewritten == 0:
        sys.exit("model_outputs: no clock-to-output table found")
    return text, rewritten


# Late model in place
late, count = rewrite_outputs(original, timed["late"])
with open(library_path, "w") as target:
    target.write(late)
print(f"model_outputs: {count} late tables rewritten in {library_path}")

# Early model under a library name of its own, so that a tool can load both
early, count = rewrite_outputs(original, timed["early"])
early, renamed = re.subn(r"^library \((\w+)\)", r"library (\1_early)", early, count=1, flags=re.M)
if renamed != 1:
    sys.exit("model_outputs: no library line in the model")
with open(early_path, "w") as target:
    target.write(early)
print(f"model_outputs: {count} early tables written to {early_path}")
