"""Writes the TopMetal2 wide-space cases of this folder as GDS2 text: python3 make_cases.py"""
TOPMETAL2, METAL1 = (134, 0), (8, 0)


def boundary(layer, x1, y1, x2, y2):
    return (f"BOUNDARY\nLAYER {layer[0]}\nDATATYPE {layer[1]}\n"
            f"XY {x1}: {y1}\n{x1}: {y2}\n{x2}: {y2}\n{x2}: {y1}\n{x1}: {y1}\nENDEL\n")


def library(shapes):
    body = "".join(boundary(layer, *box) for layer, box in shapes)
    return f"HEADER 600\nBGNLIB\nLIBNAME TM2SPACE\nUNITS 0.001 1e-09\nBGNSTR\nSTRNAME chip\n{body}ENDSTR\nENDLIB\n"


# Pairs of lines in nm: (first box, second box)
rails_5um_apart = [(0, 0, 200000, 10000), (0, 15000, 200000, 25000)]
rails_4um_apart_short = [(0, 100000, 50000, 110000), (0, 114000, 50000, 124000)]
narrow_2um_apart = [(0, 200000, 200000, 204000), (0, 206000, 200000, 210000)]
rails_4um_apart = [(0, 300000, 200000, 310000), (0, 314000, 200000, 324000)]
rail_beside_strap = [(0, 400000, 100000, 410000), (0, 414000, 100000, 417000)]
good = rails_5um_apart + rails_4um_apart_short + narrow_2um_apart
cases = {
    "pass": [(TOPMETAL2, box) for box in good],
    "near_rails": [(TOPMETAL2, box) for box in good + rails_4um_apart],
    "rail_beside_strap": [(TOPMETAL2, box) for box in good + rail_beside_strap],
    "no_wide_line": [(TOPMETAL2, box) for box in narrow_2um_apart],
    "no_topmetal2": [(METAL1, box) for box in good],
}
for name, shapes in cases.items():
    with open(f"{name}.txt", "w") as file:
        file.write(library(shapes))
with open("not_a_layout.txt", "w") as file:
    file.write("This file holds no layout.\n")
