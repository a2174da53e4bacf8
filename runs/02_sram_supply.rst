SRAM supply access through met4
===============================

The SRAM views obstruct met3 and met4 all round their supply rings (review
finding R1). The power grid reaches each ring with met4 stubs and via3 arrays
in the windows where the macro leaves met4 free above its met3 rings, through a
run-time copy of the macro view that opens only those windows.

The first route trial, on the placed design with stand-in units, gave 753
router violations: 511 at the register-port pins on the notch faces, which sat
half outside the die and off the track grid, and 65 met4 shorts and spacing
faults at the SRAM south faces, where the core straps ran up to the macro's own
met4 pins. The notch pins were snapped to tracks inside the die, and met4
blockages 12 um in front of each SRAM face keep the straps away while the grid
is built. A first attempt cut the straps after the grid was built and left
their pin shapes behind (541 ``Port Not Drawn``), so the blockages are laid
before the grid.

The second trial left 48 met3 spacing markers between the pins on the west face
of the notch and the notch itself, which the router treats as a wide
obstruction. The pins now stand 0.5 um inside the notch faces, and the router
reported no violations.

On the full RTL the first routed trial had 185 violations at the notch, where
cells of the register file's column touched the notch face and their pins were
walled in. The die's notch now stands a full margin outside the core's, as on
the outer faces. The trial then routed clean on met1 to met4, with no router
violation and every shape of VDD and VSS connected (the router's lines stand in
``tools/log_excerpts.rst``).

Each SRAM has 8 VDD and 8 VSS stubs and 2,120 to 2,760 via3 cuts. The stubs
keep 0.3 um from the macro's own met4 in its GDS. The kit's back-end DRC deck
on clips holding the SRAM GDS, stubs and routed wires (statistics south face,
level 0 north face, coef 1 north and south faces, curve north face) found no
marker inside the clips. This trial had no clock tree. LVS and the deck on the
whole merged GDS were not run in this trial.
