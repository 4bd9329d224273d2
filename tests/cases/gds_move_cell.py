# A copy of a GDS with one logic cell moved in x, by one placement site (0.054 um) unless SHIFT is given
import os
import re
import sys

import pya

layout = pya.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cell()

# Logic cells only: fillers, taps, ties, vias and the SRAMs are left in place
physical = re.compile(r"FILLER|DECAP|TAPCELL|TIE|VIA_|fakeram")
logic = [instance for instance in top.each_inst()
         if instance.property(1) is not None and not physical.match(instance.cell.name)]
if not logic:
    print(f"FAIL no named logic cell in the top cell of {os.environ['GDS']}")
    sys.exit(1)
instance = min(logic, key=lambda candidate: str(candidate.property(1)))
name = instance.property(1)

shift = float(os.environ.get("SHIFT", "0.054"))
origin = instance.dcplx_trans.disp
instance.transform(pya.DTrans(shift, 0))

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
os.makedirs(os.path.dirname(os.environ["OUT"]) or ".", exist_ok=True)
layout.write(os.environ["OUT"], options)
print(f"{name} ({instance.cell.name}) moved by {shift} um in x from {origin}, written to {os.environ['OUT']}")
