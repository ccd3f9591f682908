# Power-grid variants of the study, by name in GRID. Each differs from r4's grid only in the
# settings that its entry lists. Straps are {width spacing pitch offset} in um.
set settings {
  core_m5 {0.12 0.072 10.8 1.08}
  core_m6 {0.288 0.096 10.8 1.08}
  core_m7 {0.544 0.224 21.6 2.16}
  m8 {1.6 3.8 10.8 2.16}
  m9 {1.6 1.1 5.4 1.08}
  macro_m6 {}
  macro_m7 {}
  vss_m8 0
}
set variants {
  r4 {}
  v0 {core_m7 {0.544 0.224 10.8 2.16} m8 {2.0 0.7 5.4 1.08} m9 {2.0 0.7 5.4 1.08}}
  v1 {macro_m6 {0.288 0.096 2.16 0.54} macro_m7 {0.544 0.224 4.32 1.08}}
  v2 {v0 v1}
  v3 {v2 core_m5 {0.12 0.072 5.4 1.08} core_m6 {0.288 0.096 5.4 1.08}}
  v5 {v3 core_m7 {0.544 0.224 5.4 2.16}}
  v6 {v3 m8 {2.0 1.0 6.0 1.08} m9 {2.0 1.0 6.0 1.08}}
  v8 {v6 macro_m6 {0.576 0.096 2.16 0.54} macro_m7 {0.608 0.224 2.88 0.72}}
  v9 {v6 vss_m8 1}
  v10 {v6 macro_m6 {} macro_m7 {}}
  v11 {v6 macro_m6 {}}
  v12 {v11 core_m6 {0.288 0.096 10.8 1.08}}
  v13 {v12 macro_m6 {0.288 0.096 5.4 1.08}}
  v14 {v11 core_m5 {0.12 0.072 10.8 1.08}}
}

# a variant's entry starts with the variants it builds on
proc apply_variant {name} {
  global settings variants
  set entry [dict get $variants $name]
  while {[llength $entry] % 2 == 1 || ([llength $entry] > 0 && [dict exists $variants [lindex $entry 0]])} {
    apply_variant [lindex $entry 0]
    set entry [lrange $entry 1 end]
  }
  set settings [dict merge $settings $entry]
}
apply_variant $::env(GRID)

proc stripe {grid layer strap args} {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$args
}

# core
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
stripe core M5 [dict get $settings core_m5]
stripe core M6 [dict get $settings core_m6]
stripe core M7 [dict get $settings core_m7]
if {[dict get $settings vss_m8]} {
  # twice the M8 straps for VSS as for VDD
  add_pdn_stripe -grid core -layer M8 -nets VSS -width 2.0 -pitch 9.0 -offset 1.08
  add_pdn_stripe -grid core -layer M8 -nets VDD -width 2.0 -pitch 9.0 -offset 4.08
  add_pdn_stripe -grid core -layer M8 -nets VSS -width 2.0 -pitch 9.0 -offset 7.08
} else {
  stripe core M8 [dict get $settings m8]
}
stripe core M9 [dict get $settings m9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
stripe macros M5 {0.12 0.072 2.16 0.54}
if {[llength [dict get $settings macro_m6]]} {
  stripe macros M6 [dict get $settings macro_m6]
}
if {[llength [dict get $settings macro_m7]]} {
  stripe macros M7 [dict get $settings macro_m7]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
if {[llength [dict get $settings macro_m7]]} {
  add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid macros -layers {M7 M8}
}
