# Wire parasitics fitted to extraction, for the analyses (make area-split,
# make setup-corr). The flow's stages use the platform's values: these made
# the setup estimate of near-critical endpoints optimistic (run setup-corr).

source $::env(PLATFORM_DIR)/setRC.tcl

# Signal layers fitted to extraction
# Per-layer slopes of resistance and capacitance over every routed segment of
# release 1.3's revision A (scripts/layer_rc_fit.py on the flow's segment
# table, run rc-fit). The platform's M2 resistance is half again too high.
set_layer_rc -layer M2 -resistance 2.97125e-02 -capacitance 1.69489e-01
set_layer_rc -layer M3 -resistance 3.12868e-02 -capacitance 1.56519e-01
set_layer_rc -layer M4 -resistance 1.80368e-02 -capacitance 1.75598e-01
set_layer_rc -layer M5 -resistance 1.89935e-02 -capacitance 1.62056e-01
set_layer_rc -layer M6 -resistance 1.18795e-02 -capacitance 1.63196e-01
set_layer_rc -layer M7 -resistance 1.25096e-02 -capacitance 1.85784e-01
