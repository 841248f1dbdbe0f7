Reset values
~~~~~~~~~~~~

===============  ==========  ======================================================
register         value       meaning
===============  ==========  ======================================================
CONTROL          0x00000000  loop running
KP               0x00000CC5  ``Kp = 197 * 2^12``
KI               0x00000098  ``Ki = 152 * 2^0``
WINDOW           0x00000200  ``W = 512``
LOCK_THRESHOLD   0x00002000  1/8 turn (0x00004000, 1/4 turn, before release 2.1)
IRQ_STATUS       0x00000000
IRQ_ENABLE       0x00000000
===============  ==========  ======================================================

The core loads the same values on a core reset.
