# Bad constraints: the mode's clocks lost after the SDC is read

delete_clock [all_clocks]
