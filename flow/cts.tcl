# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CROSSINGS INTO THE CORE
# In shift both clocks come from the tester in phase, so the ring's registers feeding core registers are
# timed for hold there, while the flow's own mode treats them as asynchronous and never repairs them.
# After routing the ring's tree arrives about 0.1 ns before the core's at the fast corner. Each such
# path gets a delay cell, which costs nothing against the one-period bound of the crossing.
set crossings 0
foreach flop [dict keys [dict filter $flops value core_clk]] {
  set driver [[[$flop findITerm D] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![dict exists $flops [$driver getInst]]} {
    continue
  }
  if {[dict get $flops [$driver getInst]] eq "ring_clk"} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [$flop getName]/D] \
      -buffer_name crossing_delay_$crossings -net_name crossing_delay
    incr crossings
  }
}
puts "delay cells on $crossings crossings from ring_clk into core_clk"

# SRAM CLOCKS
# The tree builder gives macros a tree of their own, which clocks the SRAMs late against the registers
# that write them. Their clock pins leave the net here and join the register tree after it is built.
set clock_net [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm A_CLK] disconnect
  }
}

# TRUNK END
# The trunk ends on the lane strip's centre line, midway across the core_clk registers, where the tree
# below it starts.
set strip_y {}
set left [$core xMax]
set right [$core xMin]
foreach term [$clock_net getITerms] {
  lassign [[$term getInst] getLocation] x y
  set left [expr {min($left, $x)}]
  set right [expr {max($right, $x)}]
}
foreach inst [$block getInsts] {
  if {[string match u_front.g_group* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend strip_y [lindex [$inst getLocation] 1]
  }
}
set trunk_x [expr {($left + $right) / 2}]
set trunk_y [expr {[tcl::mathop::+ {*}$strip_y] / [llength $strip_y]}]

# ROOT AND TRUNK
# The root buffer sits just inside the core above the core_clk pin. One wire with double width and
# spacing carries the clock to the trunk end, so the shared part of every clock path is short and fast.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set pin_x [[[$block findBTerm core_clk] getBBox] xMin]

set root [odb::dbInst_create $block $root_master clock_root]
$root setLocation $pin_x [$core yMin]
$root setPlacementStatus PLACED
set trunk_end [odb::dbInst_create $block $root_master clock_trunk_end]
$trunk_end setLocation $trunk_x $trunk_y
$trunk_end setPlacementStatus PLACED

set trunk_net [odb::dbNet_create $block clock_trunk]
set tree_net [odb::dbNet_create $block clock_tree]
foreach term [$clock_net getITerms] {
  $term connect $tree_net
}
[$root findITerm A] connect $clock_net
[$root findITerm X] connect $trunk_net
[$trunk_end findITerm A] connect $trunk_net
[$trunk_end findITerm X] connect $tree_net
foreach net [list $clock_net $trunk_net $tree_net] {
  $net setSigType CLOCK
}

# RING CLOCK ROOT
# The ring's registers sit in a block at the west edge, and a root buffer just inside the core beside the
# ring_clk pin keeps the port's own net short, because a timing view sees that net only as a load. The tree
# builder moves the driver of each net in its list to the root of the tree that it builds: in run route-read
# this buffer went from the pin to 480 um east, and the pin's net grew to 100.5 fF. Held FIRM, it stays.
set ring_clock_net [[$block findBTerm ring_clk] getNet]
set ring_root [odb::dbInst_create $block $root_master ring_clock_root]
set ring_pin_y [[[$block findBTerm ring_clk] getBBox] yMin]
set nearest {}
foreach row [$block getRows] {
  set distance [expr {abs([[$row getBBox] yMin] - $ring_pin_y)}]
  if {![llength $nearest] || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $row]
  }
}
set ring_row [lindex $nearest 1]
$ring_root setOrient [$ring_row getOrient]
$ring_root setLocation [$core xMin] [[$ring_row getBBox] yMin]
$ring_root setPlacementStatus FIRM
set ring_tree_net [odb::dbNet_create $block ring_clock_tree]
foreach term [$ring_clock_net getITerms] {
  $term connect $ring_tree_net
}
[$ring_root findITerm A] connect $ring_clock_net
[$ring_root findITerm X] connect $ring_tree_net
$ring_tree_net setSigType CLOCK
global_connect
detailed_placement

create_ndr -name clock_trunk -spacing {Metal1:Metal5 *2} -width {Metal1:Metal5 *2}
assign_ndr -ndr clock_trunk -net clock_trunk
assign_ndr -ndr clock_trunk -net core_clk
puts [format "clock trunk from %.1f, %.1f to %.1f, %.1f um" [expr {$pin_x / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {$trunk_x / double($dbu)}] [expr {$trunk_y / double($dbu)}]]

# TREE NETS
# Given its own list, the tree builder leaves the trunk as it is, and builds the tree below the trunk end,
# the ring clock's tree and one below each clock gate.
set clock_nets [list [$tree_net getName] [$ring_tree_net getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
#
# TREE BUFFERS
# Left to choose, the tree builder put sg13g2_buf_16 everywhere, 1,184 of them, each driving at most 8 clock
# pins and about 100 um of wire. At the typical corner a buf_16 takes four times a buf_4's internal energy a
# clock edge and presents 17 fF against 3.7, and in run chain-end the tree's buffers drew 11.1 of the 27.05
# mW of the workload. The tree is built from buf_8. A buf_4 tree drew about 2 mW less, but a level took
# 0.25 ns against a buf_8's 0.18 ns, the mean insertion delay at the slow corner rose to 2.5 ns against 2.0
# and clock slews reached 166 ps there, against 94 ps (clock-tree stage on run tree-balance's placement). The
# builder takes the root buffer for every level above the leaves, so both are named.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -root_buf $::env(SRR_CLOCK_ROOT_BUFFER) -tree_buf $::env(SRR_CLOCK_BUFFER) -buf_list $::env(SRR_CLOCK_BUFFER) \
  -sink_clustering_buffer $::env(SRR_CLOCK_BUFFER) -clk_nets [join $clock_nets]]
