# smp_data[0] without its max_transition, which the Liberty limits check must reject
/pin("smp_data\[0\]")/,/max_transition/ {
  /max_transition/d
}
