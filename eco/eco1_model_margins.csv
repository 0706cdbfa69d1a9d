# measured by make own-eco1-model-compare on the changed layouts of release 1.2, with release 1.1's margins in their
# hand-off constraints: that margin plus the model's largest excess of slack over flat timing in each port group,
# rounded up to 0.1 ps and never below 0
revision,mode,corner,group,setup_ps,hold_ps
a,func,ff,AXI scan in,14.3,9.4
a,func,ff,AXI4-Lite in,14.4,10.1
a,func,ff,AXI4-Lite out,0.0,7.1
a,func,ff,core scan in,23.3,6.9
a,func,ff,egress,0.0,9.6
a,func,ff,egress ready,21.9,5.8
a,func,ff,ingress,21.2,7.3
a,func,ff,pass-through in,20.0,9.3
a,func,ff,pass-through out,0.0,9.7
a,func,ff,schedule link,20.1,6.4
a,func,ss,AXI scan in,27.9,16.2
a,func,ss,AXI4-Lite in,27.9,17.9
a,func,ss,AXI4-Lite out,0.0,15.2
a,func,ss,core scan in,47.6,13.4
a,func,ss,egress,0.0,16.9
a,func,ss,egress ready,40.5,12.5
a,func,ss,ingress,45.4,15.3
a,func,ss,pass-through in,42.8,17.9
a,func,ss,pass-through out,0.0,20.1
a,func,ss,schedule link,43.6,12.9
a,func,tt,AXI scan in,19.1,11.8
a,func,tt,AXI4-Lite in,19.3,12.9
a,func,tt,AXI4-Lite out,0.0,9.8
a,func,tt,core scan in,33.4,11.0
a,func,tt,egress,0.0,10.9
a,func,tt,egress ready,29.8,9.3
a,func,tt,ingress,31.7,11.5
a,func,tt,pass-through in,29.8,13.5
a,func,tt,pass-through out,0.0,11.9
a,func,tt,schedule link,30.2,10.6
a,shift,ff,AXI scan in,14.3,9.4
a,shift,ff,AXI scan out,0.0,5.2
a,shift,ff,AXI4-Lite in,14.4,10.1
a,shift,ff,AXI4-Lite out,0.0,7.1
a,shift,ff,core scan in,23.4,6.9
a,shift,ff,core scan out,0.0,10.4
a,shift,ff,egress,0.0,9.6
a,shift,ff,egress ready,21.9,5.8
a,shift,ff,ingress,21.3,7.3
a,shift,ff,pass-through in,20.0,9.3
a,shift,ff,pass-through out,0.0,9.7
a,shift,ff,schedule link,20.1,6.4
a,shift,ss,AXI scan in,27.9,16.2
a,shift,ss,AXI scan out,0.0,11.0
a,shift,ss,AXI4-Lite in,27.9,17.9
a,shift,ss,AXI4-Lite out,0.0,15.2
a,shift,ss,core scan in,47.7,13.4
a,shift,ss,core scan out,0.0,21.2
a,shift,ss,egress,0.0,16.9
a,shift,ss,egress ready,40.5,12.5
a,shift,ss,ingress,45.4,15.3
a,shift,ss,pass-through in,42.8,17.9
a,shift,ss,pass-through out,0.0,20.1
a,shift,ss,schedule link,43.6,12.9
a,shift,tt,AXI scan in,19.1,11.8
a,shift,tt,AXI scan out,0.0,7.2
a,shift,tt,AXI4-Lite in,19.3,12.9
a,shift,tt,AXI4-Lite out,0.0,9.8
a,shift,tt,core scan in,33.5,11.0
a,shift,tt,core scan out,0.0,12.5
a,shift,tt,egress,0.0,10.9
a,shift,tt,egress ready,29.9,9.3
a,shift,tt,ingress,31.6,11.5
a,shift,tt,pass-through in,29.9,13.5
a,shift,tt,pass-through out,0.0,11.9
a,shift,tt,schedule link,30.1,10.6
b,func,ff,AXI scan in,15.0,8.9
b,func,ff,AXI4-Lite in,14.8,10.0
b,func,ff,AXI4-Lite out,0.0,7.5
b,func,ff,core scan in,23.6,6.0
b,func,ff,egress,0.0,10.1
b,func,ff,egress ready,21.9,5.4
b,func,ff,ingress,21.3,6.9
b,func,ff,pass-through in,20.1,8.9
b,func,ff,pass-through out,0.0,16.9
b,func,ff,schedule link,20.0,6.3
b,func,ss,AXI scan in,29.0,15.4
b,func,ss,AXI4-Lite in,28.9,17.9
b,func,ss,AXI4-Lite out,0.0,16.1
b,func,ss,core scan in,49.0,13.2
b,func,ss,egress,0.0,17.1
b,func,ss,egress ready,41.8,12.4
b,func,ss,ingress,46.6,15.2
b,func,ss,pass-through in,44.1,17.8
b,func,ss,pass-through out,0.0,32.4
b,func,ss,schedule link,44.6,13.1
b,func,tt,AXI scan in,20.0,11.3
b,func,tt,AXI4-Lite in,19.8,12.8
b,func,tt,AXI4-Lite out,0.0,10.4
b,func,tt,core scan in,32.0,7.9
b,func,tt,egress,0.0,13.3
b,func,tt,egress ready,27.6,6.8
b,func,tt,ingress,30.2,9.3
b,func,tt,pass-through in,28.4,11.1
b,func,tt,pass-through out,0.0,23.3
b,func,tt,schedule link,28.5,8.4
b,shift,ff,AXI scan in,14.9,8.9
b,shift,ff,AXI scan out,0.0,5.7
b,shift,ff,AXI4-Lite in,14.8,10.0
b,shift,ff,AXI4-Lite out,0.0,7.5
b,shift,ff,core scan in,23.6,6.0
b,shift,ff,core scan out,0.0,11.1
b,shift,ff,egress,0.0,10.1
b,shift,ff,egress ready,21.9,5.4
b,shift,ff,ingress,21.3,6.9
b,shift,ff,pass-through in,20.1,8.9
b,shift,ff,pass-through out,0.0,16.9
b,shift,ff,schedule link,20.0,6.3
b,shift,ss,AXI scan in,29.1,15.4
b,shift,ss,AXI scan out,0.0,12.4
b,shift,ss,AXI4-Lite in,28.9,17.9
b,shift,ss,AXI4-Lite out,0.0,16.1
b,shift,ss,core scan in,49.1,13.2
b,shift,ss,core scan out,0.0,22.1
b,shift,ss,egress,0.0,17.1
b,shift,ss,egress ready,41.8,12.4
b,shift,ss,ingress,46.6,15.2
b,shift,ss,pass-through in,44.1,17.8
b,shift,ss,pass-through out,0.0,32.4
b,shift,ss,schedule link,44.6,13.1
b,shift,tt,AXI scan in,19.9,11.3
b,shift,tt,AXI scan out,0.0,7.9
b,shift,tt,AXI4-Lite in,19.8,12.8
b,shift,tt,AXI4-Lite out,0.0,10.4
b,shift,tt,core scan in,31.9,7.9
b,shift,tt,core scan out,0.0,15.4
b,shift,tt,egress,0.0,13.3
b,shift,tt,egress ready,27.7,6.8
b,shift,tt,ingress,30.2,9.3
b,shift,tt,pass-through in,28.4,11.1
b,shift,tt,pass-through out,0.0,23.3
b,shift,tt,schedule link,28.5,8.4
