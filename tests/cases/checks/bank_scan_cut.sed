/\\compare_count\[1\]\$_DFFE_PP_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
