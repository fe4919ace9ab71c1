{
  "module": "srr_check_saturated_fix",
  "source": "eco/saturated_fix.sv",
  "inputs": {
    "code_next": {"register": "u_back.u_check.code", "pin": "D"},
    "peak": {"register": "u_back.u_check.peak", "pin": "Q"}
  },
  "outputs": {
    "code_fixed": {"register": "u_back.u_check.code", "pin": "D"}
  }
}
