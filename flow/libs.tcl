# ---------------------------------------------------------------------------
# libs.tcl   ASAP7 LEF and Liberty files of darter_wqf
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set macro_masters {fakeram_256x64 fakeram_256x128}

proc read_kit_lefs {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# corner is SS or FF. The macros have one typical view for every corner.
proc read_kit_liberty {corner} {
  global platform macro_masters
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  foreach master $macro_masters {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# Both corners in one session, as corners ss and ff, for hold and setup
# repair together. FF also ships a newer SIMPLE RVT view (250407), so the
# oldest view of each group is taken, as the platform lists it.
proc read_kit_liberty_corners {} {
  global platform macro_masters
  define_corners ss ff
  foreach corner {ss ff} {
    set suffix [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]]
        read_liberty -corner $corner [lindex $views 0]
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}
