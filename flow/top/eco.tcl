# Top ECO and final settings

# Fill cells after routing, in every Vt
# Each row gap takes the filler of its neighbours' implant. Decap cells are left out, since placed after routing
# they can break spacing to the wires.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Cells without function, left out of the netlist
set physical_cells {TAPCELL* FILLER*}
