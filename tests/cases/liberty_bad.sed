# in_tvalid checked at the falling edge
/^    pin("in_tvalid") {$/,/^    }$/s/timing_type : setup_rising;/timing_type : setup_falling;/

# clk insertion lost at the first slew
/^    pin("clk") {$/,/^    }$/{/max_clock_tree_path/,/values/s/values("[0-9.]*,/values("0,/}
