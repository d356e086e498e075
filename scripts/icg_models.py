#!/usr/bin/env python3
"""Clock gate models for gate-level simulation."""

import argparse
import re
import sys
from pathlib import Path

BODY = """module {name} (
  output logic GCLK,
  input logic ENA,
  input logic SE,
  input logic CLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+", type=Path, help="Liberty files that hold the clock gates")
    parser.add_argument("--skip", nargs="*", default=[], help="cells that have a model of their own")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # Find every clock gate cell
    names = set()
    for liberty in arguments.liberty:
        names.update(re.findall(r"^\s*cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", liberty.read_text(), re.MULTILINE))
    names -= set(arguments.skip)
    if not names:
        sys.exit("icg_models: no clock gate cell found")

    # Write one model for each, with the function of the hand-written ICGx1 model
    text = ["// Clock gate cell models, written by scripts/icg_models.py from the kit's Liberty files",
            "// Every size and threshold flavour has the function of tb/models/ICGx1_ASAP7_75t_R.v.", ""]
    for name in sorted(names):
        text.append(BODY.format(name=name))
    arguments.out.write_text("\n".join(text))
    print(f"icg_models: wrote {len(names)} models to {arguments.out}")


if __name__ == "__main__":
    main()
