# Bad copies of a dme layout, each with one fault, for the self-tests of the checks
source [file join [file dirname [info script]] settings.tcl]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $design_vts {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  error "no macro $pattern"
}

switch $::env(DAMAGE) {
  macro_off_grid {
    # A bank 0.1 um east of its site
    set inst [find_macro *u_bank_l3_c1*]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dbu / 10}] $y
  }
  macro_overlap {
    # u_prior_1 pushed onto u_prior_0
    set inst [find_macro *u_prior_1*]
    set other [find_macro *u_prior_0*]
    $inst setPlacementStatus PLACED
    lassign [$other getLocation] x y
    $inst setLocation [expr {$x + 5 * $dbu}] $y
  }
  supply_open {
    # One standard cell off VDD
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set pin [$inst findITerm VDD]
      if {$pin ne "NULL"} {
        $pin disconnect
        puts "damage: [$inst getName]/VDD open"
        break
      }
    }
  }
  orientation {
    # The first line bank turned to face west
    set inst [find_macro *u_bank_l0_c0*]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
  pin_side {
    # A west port moved to the east edge
    set bterm [$block findBTerm wf_valid]
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
      set box [lindex [$pin getBoxes] 0]
      set layer [$box getTechLayer]
      set width [$box dx]
      set height [$box dy]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [expr {[$die dy] / 2}] [$die xMax] [expr {[$die dy] / 2 + $height}]
    }
  }
  aspect {
    # A die 20% wider
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 5}] [$die yMax]]
  }
  keepout {
    # A cell inside the keep-out of a bank
    set macro [find_macro *u_bank_l1_c1*]
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$box xMax] + $dbu}] [expr {[$box yMin] + 10 * $dbu}]
        puts "damage: [$inst getName] moved beside [$macro getName]"
        break
      }
    }
  }
  chain_short {
    # The last flop of chain 0 cut out: chain 0 one flop short and a flop on no chain
    foreach iterm [[[$block findBTerm "scan_out\[0\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set last [$iterm getInst] }
    }
    set previous [[$last findITerm SI] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    puts "damage: [$last getName] cut out of chain 0"
  }
  chain_mixed {
    # The first flop of the pclk chain spliced into chain 0
    # follow the port's buffers to the first SI pin
    set victim ""
    set net [[$block findBTerm "scan_in\[15\]"] getNet]
    while {$victim eq ""} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set victim [$iterm getInst] }
        if {[[$iterm getMTerm] getName] eq "A"} { set next [[[$iterm getInst] findITerm Y] getNet] }
      }
      if {$victim eq "" && $next eq ""} { error "no scan flop behind scan_in\[15\]" }
      if {$victim eq ""} { set net $next }
    }
    set first [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms]
    set head [lindex $first 0]
    set net [$head getNet]
    $head disconnect
    set spliced [odb::dbNet_create $block damage_splice]
    [$victim findITerm SI] disconnect
    [$victim findITerm SI] connect $net
    [$victim findITerm QN] disconnect
    [$victim findITerm QN] connect $spliced
    $head connect $spliced
    puts "damage: [$victim getName] spliced into chain 0"
  }
  shift_only {
    # A flop on pclk that only copies its neighbour, put at the end of the pclk chain
    foreach iterm [[[$block findBTerm "scan_out\[15\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    set previous [[$buffer findITerm A] getNet]
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] damage_shift]
    set output [odb::dbNet_create $block damage_shift_q]
    [$flop findITerm D] connect $previous
    [$flop findITerm SI] connect $previous
    [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
    [$flop findITerm CLK] connect [[$block findBTerm apb_pclk] getNet]
    [$flop findITerm QN] connect $output
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $output
    $flop setLocation {*}[$buffer getLocation]
    $flop setPlacementStatus PLACED
    puts "damage: damage_shift added at the end of chain 15"
  }
  default {
    error "no such damage $::env(DAMAGE)"
  }
}

write_db $::env(BAD_DB)
