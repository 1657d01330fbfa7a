switch $hook_point {
  read {
    # The views are written at the timer's plain settings. With the sign-off aim that the
    # constraints turn on, its coupling and share factors went into the model's arcs and
    # set them 100 to 200 ps away from the block's own timing.
    set_signoff_aim -off
  }
}
