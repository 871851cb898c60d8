#!/usr/bin/env python3
# Damaged copies of a Liberty model

import re
import sys


def shift_setup(text, pin, shift):
    """Move the first setup value of one pin by shift ps."""
    start = text.index(f'pin("{pin}")')
    setup = text.index("timing_type : setup_rising;", start)
    match = re.compile(r'values\("([-0-9.]+)"\)').search(text, setup)
    value = float(match.group(1)) + shift
    print(f"damage_model: {pin} setup {match.group(1)} -> {value:.5f}")
    return text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):]


def remove_pin(text, pin):
    """Drop one pin group, from its opening line to its closing brace."""
    start = text.index(f'    pin("{pin}")')
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            end = text.index("\n", index) + 1
            print(f"damage_model: removed pin {pin}")
            return text[:start] + text[end:]
    raise SystemExit(f"damage_model: pin {pin} never closes")


def main():
    kind, pin, source, target = sys.argv[1:5]
    with open(source) as handle:
        text = handle.read()
    text = shift_setup(text, pin, 20.0) if kind == "arc" else remove_pin(text, pin)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
