# u_pass_through.first_stage[101] back to a flop without scan, with its SE and SI pins left off
s/ SDFHx1_ASAP7_75t_R \(\\u_pass_through\.first_stage\[101\]\$_DFF_P_  (\.CLK([^)]*),\n *\.QN([^)]*),\n *\.D([^)]*)\),\n *\.SE([^)]*),\n *\.SI([^;]*;/ DFFHQNx1_ASAP7_75t_R \1);/
