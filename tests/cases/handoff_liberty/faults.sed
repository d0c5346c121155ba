# a setup value, a hold value and the first clock-to-output point, each far from what any corner
# gives (div_sync setup is about -50 ps, est_strobe hold about 70 ps and lane_valid clock to
# output at least 200 ps)
/^    pin("div_sync") {$/,/^    }$/{
  /setup_rising/,/}/s/values("[-0-9.]*")/values("200.0")/
}
/^    pin("est_strobe") {$/,/^    }$/{
  /hold_rising/,/}/s/values("[-0-9.]*")/values("0.0")/
}
/^    pin("lane_valid") {$/,/^    }$/{
  /cell_rise/,/}/s/values("[0-9.]*,/values("100.0,/
}
