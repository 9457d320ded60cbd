# Bad copy of a DEF with spares for the spare report, run as: openroad -exit tests/faults/spare_faults.tcl
# FAULT names the fault, FAULT_DEF the good DEF and FAULT_OUT the copy to write. The faults of used spares
# need a DEF in which a fix used some.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_2048x39 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]

switch $::env(FAULT) {
  input_open {
    # The first input of the first spare NAND2 is cut from its group's tie net.
    set names {}
    foreach inst [$block getInsts] {
      if {[string match spare_??_nand2* [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    set names [lsort $names]
    if {[llength $names] == 0} {
      error "no spare NAND2 in $::env(FAULT_DEF)"
    }
    set inst [$block findInst [lindex $names 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        puts "Fault: [$inst getName]/[[$iterm getMTerm] getName] cut from [[$iterm getNet] getName]"
        $iterm disconnect
        break
      }
    }
  }
  group_removed {
    # The last groups go, tie nets and all, until one group fewer than the plan's SPARE_MIN_GROUPS is
    # left. Their flops' scan neighbours are joined, so the chains stay whole and only the count of
    # groups and cells can show what is missing.
    set groups {}
    foreach inst [$block getInsts] {
      if {[regexp {^spare_(\d\d)_} [$inst getName] -> group]} {
        lappend groups $group
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 0} {
      error "no spare group in $::env(FAULT_DEF)"
    }
    set doomed [lrange $groups [expr {max(0, $::env(SPARE_MIN_GROUPS) - 1)}] end]
    set removed 0
    foreach last $doomed {
      foreach inst [$block getInsts] {
        if {![string match spare_${last}_* [$inst getName]]} {
          continue
        }
        set scan_in [$inst findITerm SI]
        set scan_out [$inst findITerm QN]
        if {$scan_in ne "NULL" && $scan_out ne "NULL" && [$scan_in getNet] ne "NULL" && [$scan_out getNet] ne "NULL"} {
          set before [$scan_in getNet]
          set after [$scan_out getNet]
          foreach iterm [$after getITerms] {
            if {$iterm ne $scan_out} {
              $iterm disconnect
              $iterm connect $before
            }
          }
          foreach bterm [$after getBTerms] {
            $bterm disconnect
            $bterm connect $before
          }
          odb::dbNet_destroy $after
        }
        odb::dbInst_destroy $inst
        incr removed
      }
      set tie [$block findNet spare_${last}_tie]
      if {$tie ne "NULL"} {
        odb::dbNet_destroy $tie
      }
    }
    puts "Fault: groups spare_[join $doomed {, spare_}] removed, $removed cells, [expr {[llength $groups] - [llength $doomed]}] groups left"
  }
  used_input_tied {
    # The first used spare gate with two or more taken inputs gets its first taken input put back on its
    # group's tie net, while its output still drives the fix. A gate with one taken input would then be a
    # legal constant.
    set names {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      set type [[$inst getMaster] getType]
      if {[regexp {^spare_(\d\d)_} $name -> group] && ![string match SDF* [[$inst getMaster] getName]]
          && $type ni {CORE_TIEHIGH CORE_TIELOW}} {
        set taken 0
        set driving 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] ne "spare_${group}_tie"} {
            incr taken
          }
          if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set driving 1
          }
        }
        if {$driving && $taken >= 2} {
          lappend names $name
        }
      }
    }
    set names [lsort $names]
    if {[llength $names] == 0} {
      error "no used spare gate with two taken inputs in $::env(FAULT_DEF)"
    }
    set inst [$block findInst [lindex $names 0]]
    regexp {^spare_(\d\d)_} [$inst getName] -> group
    set tie [$block findNet spare_${group}_tie]
    if {$tie eq "NULL"} {
      error "no net spare_${group}_tie in $::env(FAULT_DEF)"
    }
    set moved 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tie} {
        puts "Fault: [$inst getName]/[[$iterm getMTerm] getName] moved from [[$iterm getNet] getName] to [$tie getName]"
        $iterm disconnect
        $iterm connect $tie
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "[$inst getName] has no input off its tie net"
    }
  }
  used_clock_cut {
    # The first used spare flop gets its clock pin moved onto its own D net, as a swapped pair of pins
    # in a fix would leave it.
    set names {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[regexp {^spare_(\d\d)_sdf} $name -> group]} {
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL" && [$data getName] ne "spare_${group}_tie"} {
          lappend names $name
        }
      }
    }
    set names [lsort $names]
    if {[llength $names] == 0} {
      error "no used spare flop in $::env(FAULT_DEF)"
    }
    set inst [$block findInst [lindex $names 0]]
    set clock [$inst findITerm CLK]
    set data [[$inst findITerm D] getNet]
    puts "Fault: [$inst getName]/CLK moved from [[$clock getNet] getName] to [$data getName]"
    $clock disconnect
    $clock connect $data
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_def $::env(FAULT_OUT)
