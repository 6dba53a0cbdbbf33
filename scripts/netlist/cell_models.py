#!/usr/bin/env python3
import argparse
import pathlib
import re

KIT_FILES = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101",
             "SIMPLE_RVT_TT_201020"]
THRESHOLDS = ["L", "SL"]


def drop_blocks(text, start, end):
    return re.sub(r"^" + start + r".*?^" + end + r"\b[^\n]*\n", "", text, flags=re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="the kit's cell models under the LVT and SLVT cell names")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--exclude", action="append", default=[], help="a cell that a model of the project replaces")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = pathlib.Path(args.kit)
    sources = [kit / f"asap7sc7p5t_{name}.v" for name in KIT_FILES] + [kit / "empty.v"]

    for threshold in THRESHOLDS:
        for source in sources:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", source.read_text())

            # one copy of the primitives is enough for both thresholds
            if threshold != THRESHOLDS[0]:
                text = drop_blocks(text, "primitive", "endprimitive")

            for cell in args.exclude:
                text = drop_blocks(text, r"module\s+" + re.escape(cell) + r"\b", "endmodule")

            # a flop output moves 10 ps after its clock, so that a flop behind a
            # zero-delay clock gate cannot take its neighbour's new value in the same step
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);", text, flags=re.M)

            (out / f"{source.stem}_{threshold}.v").write_text(text)


if __name__ == "__main__":
    main()
