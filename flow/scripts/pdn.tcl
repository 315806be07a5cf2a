# ==========================================================================
# pdn.tcl: power grid of rsj from M1 to M9
# ==========================================================================

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# M8 and M9 end at 2.0 um wide and need 1.0 um to the next long strap, so a
# VDD and VSS pair every 6 um is the densest mesh the kit allows (33% a rail).
# M6 (15% a rail) and M7 (20% a rail) therefore share the spread from the
# bumps, at widths from the kit's width tables. With M6 at 0.288 um and M7
# every 10.8 um, the virus estimate on the R07 clock-tree database read
# 2.15% VDD and 3.16% VSS, and 1.76% and 2.67% with these straps.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.160 -pitch 2.7  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 2.7  -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0

# Via arrays are thinned to the deck's cut spacing (V6 and V7 45 nm, V8 57 nm).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Register file macros
# --------------------------------------------------------------------------

# The macros keep their M4 supply bars horizontal (R0 or MY), so the M5
# straps of the core grid cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
