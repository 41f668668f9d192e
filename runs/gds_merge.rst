Mirrored lanes in the merged GDS
================================

The top's layout picture showed lanes 2 and 3 one lane height below the
die. KLayout's DEF reader had made a dummy macro for ``ste_lane``::

    Warning: Macro not found in LEF file: ste_lane - creating dummy macro

The merge passed the lane's LEF by a relative path, which KLayout takes
from the DEF's folder, so the flipped (FS) instances were placed without
the macro's height. The kit's SRAM LEFs, given by absolute paths, were
placed right. The merge now makes every LEF path absolute, and the lanes sit
at their DEF positions.
