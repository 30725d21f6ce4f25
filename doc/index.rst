Natore-CES
==========

Natore-CES is a 63-E1/84-DS1 circuit-emulation gateway that carries the
tributaries of one STM-1 telecom bus as MEF-8 frames over a POS-PHY Level 3
bus. It is built in IHP SG13G2 with a 116.64 MHz core.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   protocol_models
   design_review
   integration
