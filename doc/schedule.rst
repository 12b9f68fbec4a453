Modulo schedule
===============

To be written with the engine.
