# ----------------------------------------------------------------
# layer_rc.tcl    Wire parasitics for estimates, Metal5 corrected
# ----------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives Metal5 0.086 fF/um. Fitted to the extracted nets
# of run r09 it carries 0.192 fF/um, so repair at global route missed
# the long Metal5 detours round the macro rows. The value below adds
# the 10% by which the slow corner's extraction exceeds nominal.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.11E-04

# Clock nets are routed on Metal4 and Metal5 (global_route.tcl). The
# platform estimates them at 2.49 ohm/um, about four times those layers,
# so the tree was balanced against wire delays that the route did not
# have: on extracted wires the LUT bank clocks came 0.38 ns earlier and
# some register leaves 0.2 ns later than estimated (run r12).
set_wire_rc -clock -layers {Metal5 Metal4}
