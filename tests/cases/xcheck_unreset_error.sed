s/^      upd_error <= 1'b0;$/      upd_error <= upd_error;/
s/^      upd_error <= |phase_error;$/      upd_error <= upd_error ^ (|phase_error);/
