# GROUP BROADCAST REGISTERS
# Flat synthesis merges equal registers, so the lane groups' copies of the template broadcast would collapse
# into one register that drives the whole strip. Keep each group's own copy, whether the group is a module
# of its own or a generate block.
foreach register $::env(SYNTH_KEEP_REGISTERS) {
  setattr -set keep 1 *g_group*/w:$register %ci1
  setattr -set keep 1 */w:g_group*.$register %ci1
}
