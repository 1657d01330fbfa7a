switch $hook_point {
  read {
    # The views are written at the timer's plain settings. The database keeps the sign-off aim
    # that the clock tree stage turned on, and its coupling and share factors went into the
    # model's arcs and set them 100 to 200 ps away from the block's own timing.
    set_signoff_aim -off
    # The router times two inputs of one gate that carry the same net as switching together,
    # which the sign-off timer does not. At SS that put 5 ps more into the setup arc of apb_psel
    # and the hold arc of mc_req_ready than the block's own timing has.
    set_joint_inputs 0
  }
}
