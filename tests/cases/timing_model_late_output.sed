# The first clock-to-output arc of the model gets a leading 1 on every
# cell_rise delay, which makes that output at least 1000 ps late.
/timing_type : rising_edge;/{
  x
  /edited/{
    x
    b
  }
  s/.*/armed/
  x
  b
}
/^ *values\(/{
  x
  /armed/{
    s/.*/edited/
    x
    s/([0-9]+\.[0-9]+)/1\1/g
    b
  }
  x
}
