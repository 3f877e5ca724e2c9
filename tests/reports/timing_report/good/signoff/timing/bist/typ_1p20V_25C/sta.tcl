set ::so::libs [list "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_typ_1p20V_25C.lib"]
set ::so::spef "/var/cache/frauenfeld-cru/clean/build/signoff/cru_chip/parasitics/typ_1p20V_25C.spef"
