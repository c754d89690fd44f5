.. ----------------------------------------------------------------
.. r02_first_place.rst    First placement of the full design
.. ----------------------------------------------------------------

=====================================
r02: first placement, -1.43 ns
=====================================

The full RTL at HIST_BINS = 8 was carried through synthesis, the floorplan
of six macro rows around the hub, scan replacement and global and detailed
placement (``make place``), then routed globally with the project's layer
adjustments to read the congestion. The sign-off's ``logic_cells`` figure of
the synthesized netlist was 42,526.

The first attempt read -13.9 ns, all on paths from ``scan_en``. The port had
input delays against both clocks, so the clock-crossing bound of one core
period applied to its whole fanout tree. ``scan_en`` is now timed against the
core clock only.

After that fix the worst paths were inside three pipeline stages::

  u_gamut_matcher.s17_frac[7]  -> s18_weighted[150..153]   -1.43 .. -0.44
  u_tone_mapper.s9_top[1]      -> s10_gain[5..14]          -0.94 .. -0.35
  u_tone_mapper.s7_knot_diff[0]-> s8_gain[9..14]           -0.89 .. -0.44
  u_gamut_matcher.s18_weighted -> s19_rgb[28]              -0.35

Each stage put a subtraction or a signed difference in front of a multiply,
and the gamut matcher's fractions fanned out to nine multipliers from one
register. The paths show an xor chain of about 15 levels plus minimum-size
cells driving long wires. An earlier placement of the same RTL had also
shown ``u_curve_gen.seq -> sum_next`` at -1.27 ns, and a path from a curve
bank output straight into the curve generator, which breaks the rule that
only a capture register follows a macro output.

Global routing gave 109 overflows (31 on Metal3, 78 on Metal5), at the mouth
of the east middle channel where the LUT capture buses meet the east link
pins. Metal2 was 45% used, Metal3 49%, Metal4 17% and Metal5 23%.

The fixes are in r03. The overflow at the east channel was not addressed in
this pass and must be read again at the next global route.
