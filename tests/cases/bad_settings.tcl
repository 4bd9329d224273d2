# Settings that break the layer rule, for the check's failing case
source flow/settings.tcl
set place(signal_layers) M2-M9
