# C0 keeps the A0 outline, macro placement and pin plan: the east edge's half that faces the hub
# holds the inputs, the far half the outputs (plan, Floorplan). Inputs and outputs alternating
# along the whole edge, tried first, carried about 700 nets across every line of the top's spine
# against 200 to 700 with the halves, and the top's global route then ran short along the whole
# spine (record C0 recovery, Top congestion, measured).
source $env(FLOW_DIR)/uoc_bank/floorplan.tcl
