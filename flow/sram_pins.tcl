# SRAM pin drivers
# The macros limit their input slew to 0.595 ns and their output load to 64 fF at slow. Every data,
# address and control input gets a buffer of its own beside the pin, and every output drives only a
# buffer beside it. The short nets are dont_touch, so that hold delay cells and repair buffers go ahead
# of the pin drivers and never drive a macro pin over a long wire. The buffers themselves stay free,
# because the hold repair fails on a net whose only load is a dont_touch cell (RSZ-3009).
set block [ord::get_db_block]
set input_master [[ord::get_db] findMaster $::env(SRAM_INPUT_BUFFER)]
set output_master [[ord::get_db] findMaster $::env(SRAM_OUTPUT_BUFFER)]
if {$input_master eq "NULL" || $output_master eq "NULL"} {
  error "sram pins: no cell $::env(SRAM_INPUT_BUFFER) or $::env(SRAM_OUTPUT_BUFFER)"
}

proc pin_driver {master name net_name iterm} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set short [odb::dbNet_create $block $net_name]
  if {$buffer eq "NULL" || $short eq "NULL"} {
    error "sram pins: cannot create $name"
  }
  $iterm disconnect
  if {[$iterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $short
  } else {
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
  }
  $iterm connect $short
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $short setDoNotTouch 1
}

set inputs 0
set outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^[AB]_CLK$} $pin]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {[$iterm getIoType] eq "INPUT"} {
      # tied pins need no driver
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      pin_driver $input_master sram_in_buf_$inputs sram_in_net_$inputs $iterm
      incr inputs
    } elseif {[$iterm getIoType] eq "OUTPUT"} {
      # unread outputs stay as they are
      set read 0
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} {
          incr read
        }
      }
      if {$read == 0 && [llength [$net getBTerms]] == 0} {
        continue
      }
      pin_driver $output_master sram_out_buf_$outputs sram_out_net_$outputs $iterm
      incr outputs
    }
  }
}
puts "sram pins: $inputs input drivers, $outputs output buffers"
