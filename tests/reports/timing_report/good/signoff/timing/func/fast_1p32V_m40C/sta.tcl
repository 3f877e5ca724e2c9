set ::so::libs [list "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib"]
set ::so::spef "/var/cache/frauenfeld-cru/clean/build/signoff/cru_chip/parasitics/fast_1p32V_m40C.spef"
