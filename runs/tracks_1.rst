..  ===========================================================================
..  tracks_1.rst: channel track use read back from the routed tops
..  ===========================================================================

===================================================
Track use, run 1: the top's channels in A and B
===================================================

The block specification, section 8.5, budgets the top's east-west routing
at the fullest cut of each channel on M4 and M6 at 70% of their tracks,
and section 8.6 lists those budgets as estimates that no run had read back.
``make check-tracks`` (scripts/check_tracks.py) now reads them back from
the routed DEFs of route_fast_3, the layouts of release 1.3. It takes the
channels from the placed partitions, cuts each channel every 0.5 um, and
counts at each cut the signal nets with a horizontal wire across it, per
layer. A channel fails when its nets on M4 and M6 at the fullest cut exceed
70% of its M4 and M6 tracks. The fullest cut of each channel is listed
below, with the plan's figures.

=========== ==== ========= ============ ============ ========= ======= =========
channel     rev  cut x     M2/M4/M6     M4+M6 nets   usable    used    plan
=========== ==== ========= ============ ============ ========= ======= =========
spine       A    228.756   47/87/70     157          243       64.6%   172, 70%
spine       B    218.256   42/88/64     152          243       62.6%   172, 70%
packer east A    194.112   0/894/669    1,563        2,577     60.7%   1,563, 61%
packer east B    194.112   0/894/669    1,563        2,577     60.7%   1,563, 61%
south strip A    311.500   20/43/12     55           102       53.9%   none
south strip B    395.000   21/23/12     35           102       34.3%   none
north strip A    6.500     28/44/16     60           112       53.6%   none
north strip B    8.000     8/38/13      51           112       45.5%   none
=========== ==== ========= ============ ============ ========= ======= =========

Every channel passes in both revisions. Cuts are in um, and the usable
tracks (243, 2,577, 102, 112) equal the plan's 244 and 2,577 within one
track. East of the packer the count is the plan's exactly, at the packer's
east edge, where the three line buses leave the packer on M4 and M6. From
the next cut east (x 195.112), 318 nets in A and 321 in B run on M2 for a
while, which is the buses' M2 use listed among the known weaknesses.

The plan differs from the layout in three ways:

- The spine's fullest cut is at x 228.756 (A), above slice 1, not at the
  plan's x 104.3, where 97 nets cross on M4 and M6 and 48 on M2. Counting
  every layer, up to 206 nets (A) and 200 (B) cross one cut of the spine,
  against 172 planned.
- The top's own supply straps in the spine (M1, M2, M4 and M6) leave 309
  of its 348 tracks clear, and 216 usable. Against those, the fullest cut
  uses 72.7% in A and 70.4% in B, above the plan's 70%. The spine routed
  with no violation, so the 70% factor was not binding there. The check
  judges against all tracks, as the plan counts them.
- The port strips carry 35 to 60 nets on M4 and M6 where the plan lists
  none, and M2 holds 14% to 52% of their wires.

Each DEF takes under 3 s on one core. ``make check-tracks-bad`` fails the
check on a copy of revision A's DEF that keeps every tenth M4 and M6 track
in the spine (``FAIL  spine: 157 nets on M4+M6 at x 228.756 exceed 24
usable tracks``), and on copies with no M6 tracks, no packer, the packer
moved onto the slices, a wire that it cannot read, no routing and a cut
NETS section, each for its own reason. A small copy with the partitions and
200 nets passes.

Not checked: the nets were not sorted into the plan's groups (bundles,
configuration, scan), the count was not compared with the router's own
database (one awk count at one spine cut gave the same 47/87/70), RECT
patches and wire-end extensions are left out of the counts, and the hub and
the M5 and M7 tracks were not judged.
