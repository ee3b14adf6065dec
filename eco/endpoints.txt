# Register inputs whose next state the patches change
u_*.wait_hit$_DFF_P_/D
u_*.error_event[[]1]$_SDFF_PP0_/D
