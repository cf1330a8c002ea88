"""Reference model of the Busiaro-RXB receiver bank."""
