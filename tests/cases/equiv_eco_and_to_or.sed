0,/^ AND\([0-9]\)\(x[0-9]*\)_ASAP7_75t_\([A-Z]*\) eco_state_gate_/s// OR\1\2_ASAP7_75t_\3 eco_state_gate_/
