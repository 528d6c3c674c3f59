# Outdoor hold and transition change
