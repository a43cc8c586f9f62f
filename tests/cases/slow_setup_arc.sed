# Deliberate bad input for the view read-back: the timing model with the rising setup value of cpl_valid raised to 400 ps
# usage: sed -f tests/cases/slow_setup_arc.sed daly_dmc_SS.lib > COPY
/^    pin("cpl_valid") {$/,/^    }$/{
    /timing_type : setup_rising;/,/values(/s/values("[^"]*")/values("400.00000")/
}
