name,figure,value
cru_chip,bench_bist_cycles,10309
cru_chip,bench_modem_bytes_per_clock,1
cru_chip,cell_area_um2,902116
cru_chip,core_area_um2,3.68505e+06
cru_chip,core_power_mw,19.9938
cru_chip,die_area_um2,7.1912e+06
cru_chip,excepted_endpoints,814
cru_chip,exceptions,22
cru_chip,hold_slack_ns,0.051981
cru_chip,max_delays_ns,30
cru_chip,multicycles,3
cru_chip,period_ns,10
cru_chip,power_mw,24.3279
cru_chip,setup_slack_ns,0.192546
cru_chip,synth_cells,39958
cru_chip,timed_endpoints,74810
cru_chip,wire_length_um,3.87906e+06
cru_chip-rehearsal,bench_bist_cycles,10309
cru_chip-rehearsal,bench_modem_bytes_per_clock,1
cru_chip-rehearsal,cell_area_um2,898505
cru_chip-rehearsal,core_area_um2,3.68505e+06
cru_chip-rehearsal,die_area_um2,7.1912e+06
cru_chip-rehearsal,excepted_endpoints,814
cru_chip-rehearsal,exceptions,22
cru_chip-rehearsal,hold_slack_ns,0.048831
cru_chip-rehearsal,max_delays_ns,30
cru_chip-rehearsal,multicycles,3
cru_chip-rehearsal,period_ns,10
cru_chip-rehearsal,power_mw,24.4953
cru_chip-rehearsal,setup_slack_ns,0.634044
cru_chip-rehearsal,synth_cells,39532
cru_chip-rehearsal,timed_endpoints,74796
cru_chip-rehearsal,wire_length_um,3.71678e+06
