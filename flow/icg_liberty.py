"""Copy the kit's sequential Liberty with the clock gates' CLK-to-GCLK arcs made unconditional.

OpenSTA passes no clock edge through an ICG arc whose 'when' condition, "(ENA) + (!ENA * SE)", is held true by
case analysis: with scan_en at 1 in shift mode, every register behind a clock gate is left untimed. The
threshold-voltage ECO's shift-mode sessions read these copies, so that they time the gated registers.
Only the 'when' lines of the CLK-to-GCLK delay arcs (timing groups of a combinational timing_type) are dropped;
those of the pulse-width checks and the power groups stay.

usage: icg_liberty.py OUT_DIR LIB...
"""
import os
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def patch(text):
    lines = text.split("\n")
    group = []
    combinational = []
    dropped = 0
    out = []
    for line in lines:
        stripped = line.strip()
        if stripped == CONDITION and group and group[-1] == "timing" and combinational[-1]:
            dropped += 1
            continue
        if stripped.startswith("timing_type : combinational") and group:
            combinational[-1] = True
        if stripped.endswith("{"):
            group.append(stripped.split("(")[0].strip())
            combinational.append(False)
        if stripped.startswith("}"):
            if not group:
                raise SystemExit(f"icg_liberty: unbalanced braces near: {line}")
            group.pop()
            combinational.pop()
        out.append(line)
    return "\n".join(out), dropped


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    for path in sys.argv[2:]:
        with open(path) as handle:
            text, dropped = patch(handle.read())
        cells = text.count("clock_gating_integrated_cell")
        if dropped == 0 or cells == 0:
            raise SystemExit(f"icg_liberty: {path}: {dropped} conditions dropped from {cells} clock gates")
        with open(os.path.join(out_dir, os.path.basename(path)), "w") as handle:
            handle.write(text)
        print(f"icg_liberty: {os.path.basename(path)}: dropped {dropped} arc conditions of {cells} clock gates")


if __name__ == "__main__":
    main()
