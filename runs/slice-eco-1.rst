slice-eco-1: ECO in the router's session, on a copy of the slice
=================================================================

The ECO of run walker-eco-1 was moved into the detailed router's own
session (POST_DETAIL_ROUTE_TCL, flow/scripts/post_routing_eco.tcl) and run
on a copy of the slice's global route of run slice-8, on four cores, in a
folder of its own. The slice's results were not replaced.

==============================  ==============  ==============
figure (own extraction)         before the ECO  after the ECO
==============================  ==============  ==============
setup at SS                     +15.4 ps        +15.5 ps
hold at SS                      +22.0 ps        +14.9 ps
hold at FF                      +4.7 ps         +4.1 ps
==============================  ==============  ==============

- Five leaf clock-buffer inputs read 56.1 to 60.7 ps; their drivers went
  from BUFx8 to BUFx12.
- Repair found no setup endpoint and two hold endpoints under the 5 ps
  margin, and inserted two hold buffers. Seven cells were new or resized.
- The detailed router continued incrementally: 118 violations after the
  first pass, none after the third. The route stage took 39 minutes
  against 21 without the ECO; the ECO's share was 18 minutes, two
  extractions included.
- Hold at FF came out 0.6 ps lower after the ECO than before it: the larger
  clock drivers moved the leaf clocks, and the final check read 4.1 ps
  against the 5 ps margin. The clock-slew figures after the ECO were not
  measured on the copy.

The ECO is in the flow for the levels named in FLOW_ROUTE_ECO, which is
empty: the routed levels of this session were routed without it.
