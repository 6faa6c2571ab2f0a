"""Writes the density map cases of this folder as GDS2 text: python3 make_cases.py"""
LAYERS = [(1, 0), (5, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0)]
HEIGHT = 1600000


def boundary(layer, datatype, x1, y1, x2, y2):
    return (f"BOUNDARY\nLAYER {layer}\nDATATYPE {datatype}\n"
            f"XY {x1}: {y1}\n{x1}: {y2}\n{x2}: {y2}\n{x2}: {y1}\n{x1}: {y1}\nENDEL\n")


def stripe(name, widths):
    body = "".join(boundary(layer, datatype, 0, 0, width, HEIGHT) for (layer, datatype), width in widths)
    return f"BGNSTR\nSTRNAME {name}\n{body}ENDSTR\n"


def columns(name, count):
    return f"AREF\nSNAME {name}\nCOLROW {count} 1\nXY 0: 0\n{count * 100000}: 0\n0: {HEIGHT}\nENDEL\n"


def library(structures, arrays):
    chip = f"BGNSTR\nSTRNAME chip\n{''.join(arrays)}{boundary(39, 4, 0, 0, HEIGHT, HEIGHT)}ENDSTR\n"
    return f"HEADER 600\nBGNLIB\nLIBNAME DENSITY\nUNITS 0.001 1e-09\n{''.join(structures)}{chip}ENDLIB\n"


# A 1,600 um chip of 100 um columns, each layer 50 um wide in every column
half = [(pair, 50000) for pair in LAYERS]
cases = {
    "pass": library([stripe("stripe", half)], [columns("stripe", 16)]),
    "low_metal2": library([stripe("stripe", [(pair, 20000 if pair == (10, 0) else width) for pair, width in half])],
                          [columns("stripe", 16)]),
    "no_metal2": library([stripe("stripe", [(pair, width) for pair, width in half if pair != (10, 0)])],
                         [columns("stripe", 16)]),
    "overlap_metal2": library([stripe("stripe", [(pair, 30000 if pair == (10, 0) else width) for pair, width in half]
                                      + [((10, 22), 30000)])], [columns("stripe", 16)]),
    "empty_corner_metal3": library([stripe("stripe", [(pair, width) for pair, width in half if pair != (30, 0)]),
                                    stripe("metal3", [((30, 0), 58000)])],
                                   [columns("stripe", 16), columns("metal3", 10)]),
}
for name, text in cases.items():
    with open(f"{name}.txt", "w") as file:
        file.write(text)
with open("not_a_layout.txt", "w") as file:
    file.write("This file holds no layout.\n")
