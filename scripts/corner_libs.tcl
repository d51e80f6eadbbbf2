# Reads the kit's standard cells in all three flavours and the register files' views for one corner
# (SS, TT or FF), with the file dates that the platform itself uses.
proc read_corner_libs {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                    OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                    SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
      read_liberty $lib_dir/asap7sc7p5t_$name
    }
  }
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
}
