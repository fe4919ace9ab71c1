# The Metal5 obstruction cut back to the extent of the block's shapes, short of the die on the north and east, which the LEF check must reject
/^  OBS$/,/^  END$/ {
  /^    LAYER Metal5 ;$/ {
    n
    s/RECT .*/RECT  0 0 1638.24 1028.79 ;/
  }
}
