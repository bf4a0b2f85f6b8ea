# deliberate test input: a race whose level is a rate register of the
# register file, which the core reset reaches after the held read data
# changes. The reset-race check must fail on it.
set races {
    u_core_reset_sync.reset_stage2 {u_cfg_port.u_regfile.g_rate[4].rate[8]}
    {u_cfg_port.u_regfile.read_data*/D}
}
