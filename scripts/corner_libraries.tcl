# Liberty of one corner for the cells, the pads and the SRAMs: the flow's
# slow and fast lists, and the typical views beside them
proc read_corner_libraries {corner} {
  switch -- $corner {
    slow {
      set libs $::slow_libs
    }
    fast {
      set libs $::fast_libs
    }
    typ {
      set libs [list \
        [file join $::kit_dir sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib] \
        [file join $::kit_dir sg13g2_io lib sg13g2_io_typ_1p2V_3p3V_25C.lib]]
      foreach master $::sram_masters {
        lappend libs [file join $::kit_dir sg13g2_sram lib ${master}_typ_1p20V_25C.lib]
      }
    }
    default {
      return 0
    }
  }
  foreach lib $libs {
    read_liberty $lib
  }
  return 1
}
