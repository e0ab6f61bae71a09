First layout of the wide-frame level (r45)
==========================================

The wide RTL (``wide/rtl.patch`` at ``b2e1187``) was taken through the level's flow with ``make
wide-layout`` and ``make wide-signoff-layout``. Synthesis gave 55,166 cells and 14,612
registers, against 55,575 and 14,578 on release 1.4, and 26,718.8 um\ :sup:`2` with macros. The
floorplan script solved the core for 53% of the placeable area as 241.110 x 171.180 um (52.8%,
die 245.430 x 175.500 um), and the level fixes that outline.

Congestion at global routing
----------------------------

The first layout placed with +6.0 ps of setup slack at SS (ideal clocks) and no congestion in
placement's own global routing. After the tree (+13.9 ps setup, +7.0 ps hold) the route stage
stopped, because global routing left six places over capacity, all in one spot::

   violation type: Vertical congestion
     srcs: ... net:u_fetch_buffer._0061_ net:u_fetch_buffer._0072_ ...
     comment: capacity:18 usage:20 congestion:2
     bbox = (137.3700, 122.5500) - (137.9400, 123.1200) on Layer -

The spot is the south end of the fetch buffer's pin channel. With the buffer at the north edge
between the store pairs, only a strip of about 6 um lay east of its channel, too narrow for a
row, so its 512 data wires all left the channel at its south end. In release 1.4 the same pins
faced the lane region. We lowered the buffer to the stores' lower edge, so that the channel
opens north as well, where the fetch unit sits under the R pins. That left four places: two at
the channel's new south end, in the lane band, and two in the band at (158 to 164, 72.4) um.
With the buffer halfway down the stores and the lane cap extended over the whole band below the
pairs, two places stayed, each M2 one track over at (139.9, 85 to 89) um, among line-store
select nets (``line_store_access``) and the seam's gated clocks, where the four stores' read
data meet. A cap of 70% on the centre column below the fetch buffer took them out.

.. csv-table::
   :header-rows: 1
   :widths: 40 14 14 14 14

   "Floorplan", "Places over", "Placed WNS", "Place estimate IR", "Final"
   "fetch buffer at the north edge", "6", "+6.0 ps", "1.36% VDD", "not routed"
   "at the stores' lower edge", "4", "+30.4 ps", "1.21% VDD", "not routed"
   "halfway down, cap over the band", "2", "+18.6 ps", "1.27% VSS", "not routed"
   "and 70% on the centre column", "0", "+10.8 ps", "", "routed"

The last layout routed with no global-routing overflow, no detailed-routing violation and no
antenna violation. The flow's own timing after routing read +14.3 ps setup at SS and +5.7 ps hold
at FF, after 250 repair cells on the global routes. The estimates of IR are the flow's placement
estimate (typical corner, activity 0.2, macros at their full-rate figures), which read 1.12% on
VDD and 1.26% on VSS on release 1.4's placement.
