set platform_dir $::env(PLATFORM_DIR)
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $platform_dir/lef/$sram_master.lef]

# liberty by corner: cells, pads, bank (a build copy whose A_DOUT limit is stated in picofarads)
set bank_lib_dir $::env(BANK_LIB_DIR)
set corner_libs [dict create \
  slow [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $bank_lib_dir/${sram_master}_slow_1p08V_125C.lib] \
  fast [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $bank_lib_dir/${sram_master}_fast_1p32V_m55C.lib]]

# pads, latches, tristates and the explicit clock gate are never chosen by a tool
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# scan twins come in at placement, delay cells only through hold repair
set synth_dont_use_cells {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_dlygate*}

set scan_twin [dict create sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1]
