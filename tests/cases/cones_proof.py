#!/usr/bin/env python3
# The cone step's proof on two pairs that both differ, where one pair's net feeds the other pair's cone: both
# must come back unproven.
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import eco_balance_cones as cones

RELEASE = """module top (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire r1;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(r1));
  OR2x2_ASAP7_75t_R g2 (.A(r1), .B(c), .Y(y));
endmodule
"""
PATCHED = RELEASE.replace("AND2x2_ASAP7_75t_R g1", "OR2x2_ASAP7_75t_R g1")

library = {}
for path in cones.liberty_files():
    cones.read_liberty(path, library)
functions = {}
for cell, pins in library.items():
    if cones.SEQUENTIAL.match(cell):
        continue
    outputs = {pin: info["function"] for pin, info in pins.items() if info["direction"] == "output"}
    if outputs and all(outputs.values()):
        functions[cell] = {pin: cones.parse_function(text) for pin, text in outputs.items()}

work = tempfile.mkdtemp(prefix="cones_proof_")
designs = []
for label, text in (("release", RELEASE), ("patched", PATCHED)):
    path = os.path.join(work, f"{label}.v")
    with open(path, "w") as handle:
        handle.write(text)
    designs.append(cones.Design(cones.Netlist(path, library), library, functions))

unproven = cones.prove(designs[0], designs[1], [("y", "y"), ("r1", "r1")], work, "case")
print(f"cones_proof: pairs left unproven {sorted(unproven)}")
if unproven != {0, 1}:
    print("cones_proof: FAIL, a pair that differs was proven equal")
    sys.exit(1)
print("cones_proof: PASS")
