# technology, cells and the SRAM at one corner
# A session reads one corner only, since with several loaded the early and late delays of the corners mix.
# A caller that keeps edited copies of some libraries passes its own reader.
proc read_corner_views {process {reader read_liberty}} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef

  foreach tag {R L SL} {
    set vt ${tag}VT
    $reader $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      $reader $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    $reader $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  $reader $platform/lib/NLDM/fakeregfile_128x64.lib
}
