run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC,area (um2),record
first trial,ec_port,synthesis,+107.0,0,-20.3,n/a,n/a,6204,synthesis.rst
first trial,soldotna_ec,synthesis,-21.7,-162.5,-20.3,n/a,n/a,11315,synthesis.rst
second trial,ec_port,synthesis,+106.1,0,-20.3,n/a,n/a,6318,synthesis.rst
second trial,soldotna_ec,synthesis,-77.0,-202.3,-20.3,n/a,n/a,11293,synthesis.rst
third trial,ec_port,synthesis,+75.2,0,-20.3,n/a,n/a,6208,synthesis.rst
third trial,soldotna_ec,synthesis,+69.9,0,-20.3,n/a,n/a,11329,synthesis.rst
first layout,ec_port,place,+53.4,0,n/a,n/a,n/a,6845,ec_port_place.rst
first layout,soldotna_ec,place,+58.4,0,n/a,n/a,n/a,n/a,soldotna_ec_place.rst
first route,ec_port,final,+48.5,0,+5.7,0,0,6911,ec_port_route.rst
layout round 2,ec_port,final,+47.5,0,+15.0,0,0,6980,layout_round2.rst
layout round 2,soldotna_ec,final,+16.8,0,+17.5,0,0,12705,layout_round2.rst
first whole sign-off,ec_port,final,+47.5,0,+13.4,0,0,6980,signoff_first.rst
first whole sign-off,soldotna_ec,final,+16.8,0,+17.5,0,0,12705,signoff_first.rst
grid trial 1,soldotna_ec,final,n/a,n/a,n/a,0,0,n/a,top_power_grid.rst
grid trial 2,soldotna_ec,final,+22.6,0,+18.1,0,0,n/a,top_power_grid.rst
new grid whole sign-off,ec_port,final,+47.5,0,+13.4,0,0,6980,timing_after_grid.rst
new grid whole sign-off,soldotna_ec,final,+27.3,0,+15.0,0,0,12737,timing_after_grid.rst
release 1.0,ec_port,final,+47.5,0,+15.0,0,0,6980,release.rst
release 1.0,soldotna_ec,final,+27.3,0,+15.0,0,0,12737,release.rst
release 1.1 ECO first whole sign-off,ec_port,final,+50.2,0,+6.0,0,0,7145,eco.rst
release 1.1 ECO first whole sign-off,soldotna_ec,final,+27.3,0,+10.7,0,0,12737,eco.rst
full rebuild of the release 1.1 RTL (flow figures),ec_port,final,+39.1,0,+17.0,0,0,n/a,eco.rst
full rebuild of the release 1.1 RTL (flow figures),soldotna_ec,final,+11.6,0,+18.5,0,0,n/a,eco.rst
release 1.1,ec_port,final,+50.2,0,+6.0,0,0,7145,release.rst
release 1.1,soldotna_ec,final,+27.3,0,+10.7,0,0,12737,release.rst
first layout with leaf gates (development build),ec_port,final,+30.9,0,n/a,0,0,n/a,recovery.rst
release 1.2,ec_port,final,+53.3,0,+11.4,0,0,6740,release.rst
release 1.2,soldotna_ec,final,+19.8,0,+7.7,0,0,12601,release.rst
make signoff-1.0 from a clean clone (rebuild of release 1.0),ec_port,final,+47.5,0,+15.0,0,0,6980,release.rst
make signoff-1.0 from a clean clone (rebuild of release 1.0),soldotna_ec,final,+27.3,0,+15.0,0,0,12737,release.rst
make signoff-1.1 from a clean clone (rebuild of release 1.1),ec_port,final,+50.2,0,+6.0,0,0,7145,release.rst
make signoff-1.1 from a clean clone (rebuild of release 1.1),soldotna_ec,final,+27.3,0,+10.7,0,0,12737,release.rst
release 1.3,ec_port,final,+48.6,0,+11.8,0,0,6810,release.rst
release 1.3,soldotna_ec,final,+50.5,0,+6.5,0,0,12739,release.rst
metal-only trial of release 1.3,ec_port,final,+48.6,0,+11.8,0,0,6810,spares.rst
metal-only trial of release 1.3,soldotna_ec,final,+50.5,0,+6.5,0,0,12739,spares.rst
make signoff-1.2 from a clean clone (rebuild of release 1.2),ec_port,final,+53.3,0,+11.4,0,0,6740,release.rst
make signoff-1.2 from a clean clone (rebuild of release 1.2),soldotna_ec,final,+19.8,0,+7.7,0,0,12601,release.rst
make signoff-1.3 from a clean clone (rebuild of release 1.3),ec_port,final,+48.6,0,+11.8,0,0,6810,release.rst
make signoff-1.3 from a clean clone (rebuild of release 1.3),soldotna_ec,final,+50.5,0,+6.5,0,0,12739,release.rst
metal-only change of release 1.3.1 (development),soldotna_ec,final,+50.5,0,+6.5,0,0,12739,metal_eco_1.3.1.rst
release 1.3.1,ec_port,final,+48.6,0,+11.8,0,0,6810,release.rst
release 1.3.1,soldotna_ec,final,+50.5,0,+6.5,0,0,12739,release.rst
first development layout of release 1.4 (whole sign-off),ec_port,final,+46.8,0,+6.6,0,0,n/a,release.rst
first development layout of release 1.4 (whole sign-off),soldotna_ec,final,+27.3,0,+7.2,0,0,n/a,release.rst
second development layout of release 1.4 (slack and electrical),ec_port,final,+58.9,0,+7.0,0,0,n/a,release.rst
release 1.4,ec_port,final,+58.9,0,+7.0,0,0,7030,release.rst
release 1.4,soldotna_ec,final,+36.7,0,+6.5,0,0,n/a,release.rst
development layout of release 1.5 at edf5a60 (sign-off without the bench),ec_port,final,+38.9,0,+9.6,0,0,n/a,release.rst
development layout of release 1.5 at 92d2e9a (placed cells only),ec_port,final,n/a,n/a,n/a,0,n/a,n/a,release.rst
release 1.5 (run B),ec_port,final,+35.3,0,+9.9,0,0,n/a,release.rst
release 1.5 (run B),soldotna_ec,final,+39.1,0,+6.4,0,0,n/a,release.rst
area changes after release 1.5 (release 1.5 RTL with high-effort synthesis; not in release 1.6),ec_port,final,+36.1,0,+9.3,0,0,7093,ec_port_area_1.5.rst
release 1.6,ec_port,final,+44.0,0,+6.9,0,0,n/a,release.rst
release 1.6,soldotna_ec,final,+38.1,0,+7.9,0,0,n/a,release.rst
release 1.7,ec_port,final,+38.1,0,+7.4,0,0,n/a,release.rst
release 1.7,soldotna_ec,final,+15.8,0,+6.2,0,0,n/a,release.rst
release 1.8,ec_port,final,+41.1,0,+9.3,0,0,n/a,release.rst
release 1.8,soldotna_ec,final,+21.9,0,+9.1,0,0,n/a,release.rst
release 1.8.1,ec_port,final,+41.1,0,+9.3,0,0,n/a,release.rst
release 1.8.1,soldotna_ec,final,+21.9,0,+9.1,0,0,n/a,release.rst
release 1.9,ec_port,final,+51.9,0,+8.6,0,0,n/a,release.rst
release 1.9,soldotna_ec,final,+36.3,0,+8.2,0,0,n/a,release.rst
