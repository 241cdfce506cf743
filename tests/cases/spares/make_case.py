#!/usr/bin/env python3
# Small layout with two spare clusters, for the spare check

import os

HERE = os.path.dirname(os.path.abspath(__file__))
PREFIX = "sky130_fd_sc_hd__"
CLUSTER = ["conb_1", "sdfrtp_1", "sdfstp_1", "sdlclkp_1", "inv_1", "inv_1", "buf_2", "nand2_1", "nand2_1",
           "nor2_1", "nor2_1", "and2_1", "or2_1", "a21oi_1", "o21ai_1", "xor2_1", "mux2_1", "mux2_1"]
INPUTS = {
    "sdfrtp_1": ["CLK", "D", "SCD", "SCE", "RESET_B"], "sdfstp_1": ["CLK", "D", "SCD", "SCE", "SET_B"],
    "sdlclkp_1": ["CLK", "GATE", "SCE"], "inv_1": ["A"], "buf_2": ["A"], "nand2_1": ["A", "B"],
    "nor2_1": ["A", "B"], "and2_1": ["A", "B"], "or2_1": ["A", "B"], "a21oi_1": ["A1", "A2", "B1"],
    "o21ai_1": ["A1", "A2", "B1"], "xor2_1": ["A", "B"], "mux2_1": ["A0", "A1", "S"],
}
POINTS = {"01": (100.0, 100.0), "02": (500.0, 100.0)}
LOGIC = [(20.0, 40.0), (300.0, 60.0), (380.0, 200.0), (650.0, 150.0)]

# Name the spares as the spare cell ECO does
components = []
nets = {}
plan = ["name\tcell\tcluster\tpoint_x\tpoint_y"]
for cluster, (x, y) in POINTS.items():
    counts = {}
    high = [f"( spare_{cluster}_tie HI )"]
    low = [f"( spare_{cluster}_tie LO )"]
    for position, kind in enumerate(CLUSTER):
        if kind == "conb_1":
            name = f"spare_{cluster}_tie"
        else:
            base = kind.rsplit("_", 1)[0]
            counts[base] = counts.get(base, 0) + 1
            name = f"spare_{cluster}_{base}_{counts[base]}"
            for pin in INPUTS[kind]:
                (high if pin in ("SET_B", "RESET_B") else low).append(f"( {name} {pin} )")
        row, column = divmod(position, 6)
        components.append((name, PREFIX + kind, x + 12.0 * column, y + 2.72 * row))
        plan.append(f"{name}\t{PREFIX}{kind}\t{cluster}\t{x:.3f}\t{y:.3f}")
    nets[f"spare_{cluster}_hi"] = high
    nets[f"spare_{cluster}_lo"] = low

# Add the logic cells that the clusters serve
for index, (x, y) in enumerate(LOGIC):
    components.append((f"logic_{index}", PREFIX + "inv_1", x, y))

# Write the DEF and the plan
with open(os.path.join(HERE, "case.def"), "w") as layout:
    layout.write("VERSION 5.8 ;\nDESIGN spare_case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    layout.write("DIEAREA ( 0 0 ) ( 800000 400000 ) ;\n")
    layout.write(f"COMPONENTS {len(components)} ;\n")
    for name, master, x, y in components:
        layout.write(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;\n")
    layout.write("END COMPONENTS\n")
    layout.write(f"NETS {len(nets)} ;\n")
    for name, pins in nets.items():
        layout.write(f"    - {name} {' '.join(pins)} + USE SIGNAL ;\n")
    layout.write("END NETS\nEND DESIGN\n")
with open(os.path.join(HERE, "plan.tsv"), "w") as table:
    table.write("\n".join(plan) + "\n")
print(f"spare case: {len(components)} components, {len(nets)} nets in {HERE}")
