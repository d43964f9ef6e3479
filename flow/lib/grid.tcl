# Both levels share the cell grid: rails under M5 and M6 straps. The rails are doubled on M2,
# because M1 alone left 1.4% of static drop in the partition's pin channels, over its 1% share.
set m5_strap_pitch 4.32
set m5_strap_offsets {1.2 1.392}

proc cell_grid {pin_layer} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS
  define_pdn_grid -name core -pins $pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::m5_strap_pitch \
    -offset [lindex $::m5_strap_offsets 0]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.2
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
}
