#!/usr/bin/env python3
"""Print the regenerator's constant tables as SystemVerilog case items."""

import sys

from golconda import regen


def step_items():
    lines = []
    for index, step in enumerate(regen.DELAYED_STEPS):
        sign = "-" if step < 0 else " "
        lines.append(f"      8'd{index:<3}: step = {sign}14'sd{abs(step)};")
    return lines


def sine_items():
    return [f"      8'd{index:<3}: value = 7'd{value};" for index, value in enumerate(regen.QUARTER_SINE)]


def arctangent_items():
    return [f"      3'd{index}: arctangent = 16'd{value};" for index, value in enumerate(regen.ARCTANGENT)]


if __name__ == "__main__":
    items = {"steps": step_items, "sine": sine_items, "cordic": arctangent_items}[sys.argv[1]]
    print("\n".join(items()))
