# Endpoints whose next state the patch changes, as instance pattern and pin.
# Equivalence of the final netlist with the patched RTL proves that no other
# endpoint changed.
set eco_endpoints {
  {u_regs.response_error$*} D
  {u_tapset?.fw_ack$*} D
  {u_tapset_ram?.u_macro} ce_in
  {u_tapset_ram?.u_macro} we_in
}
