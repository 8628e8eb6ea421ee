/^END tenino_dpd\(_t3\)\?$/,$d
