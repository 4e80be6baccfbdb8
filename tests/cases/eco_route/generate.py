#!/usr/bin/env python3
"""Writes the inputs of the route edit's cases (the eco-route-selftest target of mk/eco.mk) into a folder: a
base DEF of three nets and one whose touched signal net has wire on M6, the change's DEF, and the signal and
clock passes' DEFs that the cases combine."""

import json
import os
import sys

HEAD = """VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - drv BUFx2_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - snk BUFx2_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - new BUFx2_ASAP7_75t_L + PLACED ( 9000 1000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
"""
TAIL = "END DESIGN\n"

CLOCK = ["M1 ( 1100 1100 ) VIA12", "M2 ( 1100 1100 ) VIA23", "M3 ( 1100 1100 ) ( * 3000 )",
         "M3 ( 1100 3000 ) VIA34", "M4 ( 1100 3000 ) ( 5100 * )", "M4 ( 5100 3000 ) VIA45",
         "M5 ( 5100 3000 ) VIA56", "M6 ( 5100 3000 ) ( 6000 * )"]
SIGNAL = ["M2 ( 1000 5000 ) ( 4000 * )"]
HIGH = ["M5 ( 1000 9000 ) VIA56", "M6 ( 1000 9000 ) ( 4000 * )"]


def design(nets, count_header=True):
    text = HEAD + f"NETS {len(nets)} ;\n"
    for name, pins, elements in nets:
        text += f"    - {name} {pins}\n"
        if elements:
            text += "      + ROUTED " + "\n      NEW ".join(elements) + "\n"
        text += "      ;\n"
    return text + "END NETS\n" + TAIL


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    base = [("clk", "( drv Y ) ( snk A ) + USE CLOCK", CLOCK),
            ("sig", "( snk Y ) + USE SIGNAL", SIGNAL),
            ("top", "( new Y ) + USE SIGNAL", HIGH)]
    changed = [("clk", "( drv Y ) ( snk A ) ( new A ) + USE CLOCK", CLOCK),
               ("sig", "( snk Y ) ( new B ) + USE SIGNAL", []),
               ("top", "( new Y ) + USE SIGNAL", HIGH)]
    stub = ["M3 ( 1100 3000 ) ( * 4000 )", "M3 ( 1100 4000 ) VIA34", "M4 ( 1100 4000 ) ( 9100 * )",
            "M4 ( 9100 4000 ) VIA34", "M3 ( 9100 1100 ) ( * 4000 )", "M2 ( 9100 1100 ) VIA23",
            "M1 ( 9100 1100 ) VIA12"]
    part = CLOCK[:6]
    routed_clock = ("clk", "( drv Y ) ( new A ) + USE CLOCK", part + stub)
    signal = ("sig", "( snk Y ) ( new B ) + USE SIGNAL", ["M2 ( 1000 5000 ) ( 9000 * )", "M2 ( 9000 5000 ) VIA23"])
    high_top = ("top", "( new Y ) + USE SIGNAL", HIGH[:1] + ["M6 ( 1000 9000 ) ( 5000 * )"])
    high_signal = ("sig", "( snk Y ) ( new B ) + USE SIGNAL", ["M2 ( 1000 5000 ) ( 9000 * )", "M5 ( 9000 5000 ) VIA56"])
    files = {
        "signals.def": [signal],
        "signals_untouched.def": [signal, high_top],
        "signals_high.def": [high_signal],
        "signals_none.def": [],
        "stubs.def": [routed_clock],
        "stubs_high.def": [("clk", "( drv Y ) ( new A ) + USE CLOCK", part + stub + ["M5 ( 9100 4000 ) VIA56"])],
        "stubs_near.def": [("clk", "( drv Y ) ( new A ) + USE CLOCK", part + stub + ["M5 ( 5150 3000 ) ( * 3500 )"])],
    }
    open(os.path.join(folder, "base.def"), "w").write(design(base))
    base_high = [net if net[0] != "sig" else ("sig", net[1], ["M5 ( 1000 5000 ) VIA56", "M6 ( 1000 5000 ) ( 4000 * )"])
                 for net in base]
    open(os.path.join(folder, "base_high.def"), "w").write(design(base_high))
    open(os.path.join(folder, "changed.def"), "w").write(design(changed))
    open(os.path.join(folder, "changed_moved.def"), "w").write(design(changed).replace("( 9000 1000 ) N", "( 9054 1000 ) N"))
    for name, nets in files.items():
        open(os.path.join(folder, name), "w").write(design(nets))
    json.dump({"gain": [{"net": "clk", "driver": ["drv", "Y"], "driver_box": [1000, 1000, 1200, 1200],
                         "sinks": [["new", "A"]]}], "cut": [], "touched": ["sig"]},
              open(os.path.join(folder, "clocks.json"), "w"))
    json.dump({"clk": {"part": part}}, open(os.path.join(folder, "state.json"), "w"))


if __name__ == "__main__":
    main()
