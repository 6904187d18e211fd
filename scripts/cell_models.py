#!/usr/bin/env python3
import argparse
from pathlib import Path

# The kit ships simulation models of its RVT cells only. The LVT and SLVT cells behave the same, so
# their models are the RVT ones renamed. The UDPs inside are guarded by defines and load once.
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="Write simulation models of the kit's cells in every flavour.")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's RVT model files")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    texts = [Path(path).read_text() for path in arguments.models]
    if not all("_ASAP7_75t_R" in text for text in texts if "module" in text):
        raise SystemExit("a model file holds no RVT cell")
    with open(arguments.output, "w") as output:
        output.write("// Written by scripts/cell_models.py from the kit's RVT models.\n")
        for flavour in FLAVOURS:
            for text in texts:
                output.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
                output.write("\n")


if __name__ == "__main__":
    main()
