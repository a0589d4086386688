# OUTLINE
# Sized by the released rule on the derivative's netlist at commit 2279930 (109,876 cells) and declared
# after its placement met timing, so that later netlists move neither the pins nor the grid.
set core_size {2691.84 2154.60}    ;# width height, 5608 sites by 570 rows

# MACROS
# Six rows from the top of the core. Each band lies between its group's coefficient bank and its
# history pair.
set macro_rows {
    C0 R0 {u_coef*gen_bank?0?*u_ram_lo*} {u_coef*gen_bank?0?*u_ram_hi*}
    H01 MX {u_history*gen_ram?0?*} {u_history*gen_ram?1?*}
    H23 R0 {u_history*gen_ram?2?*} {u_history*gen_ram?3?*}
    C1 MX {u_coef*gen_bank?1?*u_ram_lo*} {u_coef*gen_bank?1?*u_ram_hi*}
    C2 R0 {u_coef*gen_bank?2?*u_ram_lo*} {u_coef*gen_bank?2?*u_ram_hi*}
    H45 MX {u_history*gen_ram?4?*} {u_history*gen_ram?5?*}
}
set macro_stack {C0 A {H01 H23} B {C1 C2} C H45}

# BANDS
set band_registers {
    A {gen_group?0?* u_coef*gen_bank?0?* u_history*gen_ram?0?* u_history*gen_ram?1?*}
    B {gen_group?1?* u_coef*gen_bank?1?* u_history*gen_ram?2?* u_history*gen_ram?3?*}
    C {gen_group?2?* u_coef*gen_bank?2?* u_history*gen_ram?4?* u_history*gen_ram?5?*}
}

# Each band holds about half its group's content at the base's measured fill, so three of its six lane
# columns go to the spine: columns 0 to 2, whose taps leave the low SRAM, the macro nearest the spine.
set band_columns {
    A {0 {3 4 5}}
    B {1 {3 4 5}}
    C {2 {3 4 5}}
}

# SPARE CELLS
set spare_pitch {220.0 220.0}
