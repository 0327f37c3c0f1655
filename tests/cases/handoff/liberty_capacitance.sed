/^    pin("map_last") {$/,/^    }$/ { /max_capacitance/d }
