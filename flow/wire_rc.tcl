# Wire parasitics at global route

# Fit each layer to the routed extraction
# Values per um, fitted to run 08's extraction of every routed net against its length on each layer. The
# platform's values gave 15% more wire capacitance and 24% more resistance than the extraction, which put the
# global route's slack on register paths 20 ps below the routed slack and its clock arrivals 56 ps late. Vias
# keep the platform's resistance, which the fit matched. Each corner is set on its own, because set_layer_rc
# without a corner also writes the values into the database's layers, which later stages and power grid
# analysis read.
set wire_layers {
  M2 2.99E-02 1.51E-01
  M3 3.13E-02 1.31E-01
  M4 1.79E-02 1.76E-01
  M5 1.88E-02 1.49E-01
  M6 1.15E-02 1.59E-01
  M7 1.20E-02 1.62E-01
}
foreach corner $::env(CORNERS) {
  foreach {layer resistance capacitance} $wire_layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance -corner $corner
  }

  # Weight the layers by the routed share of signal and clock wire
  # Only the repairs' own wire estimates read these, since the global route estimate takes every net by layer.
  set_wire_rc -signal -resistance 2.48E-02 -capacitance 1.50E-01 -corner $corner
  set_wire_rc -clock -resistance 2.95E-02 -capacitance 1.44E-01 -corner $corner
}
