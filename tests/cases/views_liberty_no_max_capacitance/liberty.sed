# ring_so without its max_capacitance, which the Liberty limits check must reject
/pin("ring_so")/,/max_capacitance/ {
  /max_capacitance/d
}
