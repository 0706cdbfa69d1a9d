# release 1.1's table, from which the comparison on the changed layouts starts
revision,mode,corner,group,setup_ps,hold_ps
a,func,ff,AXI scan in,14.3,9.4
a,func,ff,AXI4-Lite in,14.5,10.1
a,func,ff,AXI4-Lite out,0.0,7.1
a,func,ff,core scan in,24.1,7.7
a,func,ff,egress,0.0,8.9
a,func,ff,egress ready,22.6,6.5
a,func,ff,ingress,22.0,8.0
a,func,ff,pass-through in,20.8,10.0
a,func,ff,pass-through out,0.0,8.9
a,func,ff,schedule link,20.8,7.2
a,func,ss,AXI scan in,27.9,16.2
a,func,ss,AXI4-Lite in,27.9,17.9
a,func,ss,AXI4-Lite out,0.0,15.2
a,func,ss,core scan in,47.6,13.4
a,func,ss,egress,0.0,16.9
a,func,ss,egress ready,40.5,12.5
a,func,ss,ingress,45.3,15.4
a,func,ss,pass-through in,42.8,17.9
a,func,ss,pass-through out,0.0,20.0
a,func,ss,schedule link,43.5,12.7
a,func,tt,AXI scan in,19.2,11.9
a,func,tt,AXI4-Lite in,19.4,12.9
a,func,tt,AXI4-Lite out,0.0,9.8
a,func,tt,core scan in,33.7,11.2
a,func,tt,egress,0.0,10.7
a,func,tt,egress ready,30.2,9.5
a,func,tt,ingress,31.9,11.8
a,func,tt,pass-through in,30.2,13.7
a,func,tt,pass-through out,0.0,11.6
a,func,tt,schedule link,30.4,10.8
a,shift,ff,AXI scan in,14.4,9.4
a,shift,ff,AXI scan out,0.0,5.2
a,shift,ff,AXI4-Lite in,14.5,10.1
a,shift,ff,AXI4-Lite out,0.0,7.1
a,shift,ff,core scan in,24.1,7.7
a,shift,ff,core scan out,0.0,9.7
a,shift,ff,egress,0.0,8.9
a,shift,ff,egress ready,22.6,6.5
a,shift,ff,ingress,22.0,8.0
a,shift,ff,pass-through in,20.8,10.0
a,shift,ff,pass-through out,0.0,8.9
a,shift,ff,schedule link,20.8,7.2
a,shift,ss,AXI scan in,27.9,16.2
a,shift,ss,AXI scan out,0.0,11.0
a,shift,ss,AXI4-Lite in,27.9,17.9
a,shift,ss,AXI4-Lite out,0.0,15.2
a,shift,ss,core scan in,47.6,13.4
a,shift,ss,core scan out,0.0,21.1
a,shift,ss,egress,0.0,16.9
a,shift,ss,egress ready,40.5,12.5
a,shift,ss,ingress,45.3,15.4
a,shift,ss,pass-through in,42.8,17.9
a,shift,ss,pass-through out,0.0,20.0
a,shift,ss,schedule link,43.5,12.7
a,shift,tt,AXI scan in,19.2,11.9
a,shift,tt,AXI scan out,0.0,7.2
a,shift,tt,AXI4-Lite in,19.4,12.9
a,shift,tt,AXI4-Lite out,0.0,9.8
a,shift,tt,core scan in,33.7,11.2
a,shift,tt,core scan out,0.0,12.3
a,shift,tt,egress,0.0,10.7
a,shift,tt,egress ready,30.2,9.5
a,shift,tt,ingress,31.9,11.8
a,shift,tt,pass-through in,30.2,13.7
a,shift,tt,pass-through out,0.0,11.6
a,shift,tt,schedule link,30.4,10.8
b,func,ff,AXI scan in,14.9,9.0
b,func,ff,AXI4-Lite in,14.8,10.0
b,func,ff,AXI4-Lite out,0.0,7.5
b,func,ff,core scan in,24.1,6.4
b,func,ff,egress,0.0,9.6
b,func,ff,egress ready,22.4,5.9
b,func,ff,ingress,21.8,7.3
b,func,ff,pass-through in,20.5,9.4
b,func,ff,pass-through out,0.0,16.4
b,func,ff,schedule link,20.4,6.7
b,func,ss,AXI scan in,29.1,15.4
b,func,ss,AXI4-Lite in,29.0,17.7
b,func,ss,AXI4-Lite out,0.0,16.1
b,func,ss,core scan in,50.4,14.5
b,func,ss,egress,0.0,15.8
b,func,ss,egress ready,43.1,13.7
b,func,ss,ingress,47.9,16.6
b,func,ss,pass-through in,45.4,19.1
b,func,ss,pass-through out,0.0,31.1
b,func,ss,schedule link,45.8,14.4
b,func,tt,AXI scan in,20.0,11.2
b,func,tt,AXI4-Lite in,19.8,12.6
b,func,tt,AXI4-Lite out,0.0,10.5
b,func,tt,core scan in,31.2,7.2
b,func,tt,egress,0.0,14.0
b,func,tt,egress ready,26.9,6.1
b,func,tt,ingress,29.4,8.5
b,func,tt,pass-through in,27.7,10.4
b,func,tt,pass-through out,0.0,24.0
b,func,tt,schedule link,27.7,7.6
b,shift,ff,AXI scan in,14.9,9.0
b,shift,ff,AXI scan out,0.0,5.7
b,shift,ff,AXI4-Lite in,14.8,10.0
b,shift,ff,AXI4-Lite out,0.0,7.5
b,shift,ff,core scan in,24.1,6.4
b,shift,ff,core scan out,0.0,10.6
b,shift,ff,egress,0.0,9.6
b,shift,ff,egress ready,22.4,5.9
b,shift,ff,ingress,21.8,7.3
b,shift,ff,pass-through in,20.5,9.4
b,shift,ff,pass-through out,0.0,16.4
b,shift,ff,schedule link,20.4,6.7
b,shift,ss,AXI scan in,29.1,15.4
b,shift,ss,AXI scan out,0.0,12.4
b,shift,ss,AXI4-Lite in,29.0,17.7
b,shift,ss,AXI4-Lite out,0.0,16.1
b,shift,ss,core scan in,50.4,14.5
b,shift,ss,core scan out,0.0,20.7
b,shift,ss,egress,0.0,15.8
b,shift,ss,egress ready,43.1,13.7
b,shift,ss,ingress,47.9,16.6
b,shift,ss,pass-through in,45.3,19.1
b,shift,ss,pass-through out,0.0,31.1
b,shift,ss,schedule link,45.8,14.4
b,shift,tt,AXI scan in,20.0,11.2
b,shift,tt,AXI scan out,0.0,8.0
b,shift,tt,AXI4-Lite in,19.8,12.6
b,shift,tt,AXI4-Lite out,0.0,10.5
b,shift,tt,core scan in,31.2,7.2
b,shift,tt,core scan out,0.0,16.1
b,shift,tt,egress,0.0,14.0
b,shift,tt,egress ready,26.9,6.1
b,shift,tt,ingress,29.4,8.5
b,shift,tt,pass-through in,27.7,10.4
b,shift,tt,pass-through out,0.0,24.0
b,shift,tt,schedule link,27.7,7.6
